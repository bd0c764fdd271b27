# ===========================================================================
# clone.tcl : clone high-fanout loop registers from placed timing
# ===========================================================================

# Splits a list of {x y iterm} in halves across its wider spread until no
# part holds more than limit sinks.
proc clone_split {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [clone_split [lrange $sorted $half end] $limit]]
}

# Worst setup slack over a list of iterms, in ps
proc clone_worst_slack {iterms} {
  set worst 1e9
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Whether a buffer or inverter passes its input on to a scan input, so
# that it carries the chain and must stay on the original's net
proc clone_carries_chain {inst} {
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
          }
          lappend queue [$iterm getInst]
        }
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set limit $::env(TILE_CLONE_FANOUT)

# Registers named for cloning whose QN drives more than the limit. The
# chain's SI pins, and buffers in front of them, are not counted as sinks.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # odb keeps the netlist's escapes, as in u_lms.u1_error\[0\]
  set plain [string map {\\ ""} [$inst getName]]
  set named 0
  foreach pattern $::env(TILE_CLONE_REGISTERS) {
    if {[regexp $pattern $plain]} {
      set named 1
    }
  }
  if {!$named} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![clone_carries_chain [$iterm getInst]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] > $limit} {
    lappend candidates [list $inst $sinks]
  }
}

set report [open $::env(REPORTS_DIR)/clone_record.rpt w]
puts $report [format "%-48s %6s %7s %12s %12s" register sinks drivers "before (ps)" "after (ps)"]

set records {}
set added 0
foreach candidate $candidates {
  lassign $candidate inst sinks
  set name [$inst getName]
  set iterms [lmap sink $sinks { lindex $sink 2 }]
  set before [clone_worst_slack $iterms]
  set groups [clone_split $sinks $limit]

  # The original keeps the group nearest to it
  lassign [$inst getLocation] home_x home_y
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # The copies go into the chain ahead of the original, which then takes
  # its scan input from the last copy. The successor is left alone, since
  # placement may have put a buffer in front of it.
  set previous [[$inst findITerm SI] getNet]
  set copy 0
  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      incr index
      continue
    }
    incr index
    incr copy
    set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone$copy"]
    set net [odb::dbNet_create $block "${name}_clone${copy}_QN"]
    foreach pin {CLK D SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm SI] connect $previous
    [$clone findITerm QN] connect $net
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    set previous $net
    incr added
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $previous
  lappend records [list [string map {\\ ""} $name] [llength $sinks] [llength $groups] $before $iterms]
}

# Slack at the same sinks once the copies drive them
estimate_parasitics -placement
foreach record $records {
  lassign $record name sinks drivers before iterms
  puts $report [format "%-48s %6d %7d %12.1f %12.1f" $name $sinks $drivers $before [clone_worst_slack $iterms]]
}
close $report
global_connect
utl::info FLW 904 "Cloned [llength $records] registers into $added added copies."
