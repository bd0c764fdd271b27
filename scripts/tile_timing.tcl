# ===========================================================================
# tile_timing.tcl : setup facts of one tile database
# ===========================================================================

# Started by cloning_record.py and loop_stages.py, which set the inputs in
# the environment and read the facts file it writes. Slack and latency are
# in ps.
proc fail {text} {
  puts "tile-timing: FAIL, $text"
  exit 1
}

foreach name {TILE_ODB TILE_LIBRARIES TILE_SDC TILE_FACTS TILE_QUERY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : ""}]
foreach path [concat $::env(TILE_ODB) $::env(TILE_LIBRARIES) $::env(TILE_SDC) $spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ---------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ---------------------------------------------------------------------------
# Read as sign-off reads them: the SPEF before and after the SDC, clocks
# propagated once the tree is built, on-chip variation. Without a SPEF the
# wires are estimated from placement with the flow's layer RC.
suppress_message STA 1212
suppress_message ORD 2056
foreach library $::env(TILE_LIBRARIES) {
  read_liberty $library
}
read_db $::env(TILE_ODB)
set block [ord::get_db_block]

set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree

if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(TILE_LAYER_RC)
}

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
source $::env(TILE_SDC)
if {$tree} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
if {$spef ne ""} {
  read_spef $spef
}

proc plain {name} {
  string map {\\ ""} $name
}

# Copies undone, for the netlist as it stood before cloning: the sinks go
# back to the original's QN and the chain skips the copies again
proc undo_copies {names} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    regsub {_clone[0-9]+$} $name "" original
    dict lappend found $original $inst
  }
  set undone 0
  foreach name $names {
    set original ""
    set copies {}
    if {[dict exists $found $name]} {
      foreach inst [dict get $found $name] {
        if {[plain [$inst getName]] eq $name} {
          set original $inst
        } else {
          lappend copies $inst
        }
      }
    }
    if {$original eq ""} {
      fail "no register $name to undo copies of"
    }
    set home [[$original findITerm QN] getNet]
    foreach copy $copies {
      set net [[$copy findITerm QN] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $copy} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI" && ([$iterm getInst] eq $original || [lsearch -exact $copies [$iterm getInst]] >= 0)} {
          continue
        }
        $iterm disconnect
        $iterm connect $home
      }
      if {[string match *_clone1 [$copy getName]]} {
        set chain [[$copy findITerm SI] getNet]
      }
    }
    if {[llength $copies]} {
      [$original findITerm SI] disconnect
      [$original findITerm SI] connect $chain
      foreach copy $copies {
        set net [[$copy findITerm QN] getNet]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
      }
      incr undone [llength $copies]
    }
  }
  return $undone
}

if {[info exists ::env(TILE_UNDO_COPIES)] && $::env(TILE_UNDO_COPIES) ne ""} {
  set input [open $::env(TILE_UNDO_COPIES)]
  set names [lmap line [lrange [split [read -nonewline $input] \n] 1 end] { lindex $line 0 }]
  close $input
  set undone [undo_copies $names]
}
if {$spef eq ""} {
  estimate_parasitics -placement
}

# The flow's own cloning step again, on the netlist with the copies undone
if {[info exists ::env(TILE_CLONE_STEP)] && $::env(TILE_CLONE_STEP) ne ""} {
  source $::env(TILE_CLONE_STEP)
}

set facts [open $::env(TILE_FACTS) w]
proc emit {args} {
  puts $::facts [join $args \t]
}
proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

emit database $::env(TILE_ODB)
emit parasitics [expr {$spef eq "" ? "placement" : $spef}]
emit clocks [expr {$tree ? "propagated" : "ideal"}]
emit worst [ps [sta::worst_slack_cmd max]]
if {[info exists undone]} {
  emit undone $undone
}

# ---------------------------------------------------------------------------
# Cloned registers
# ---------------------------------------------------------------------------
# Worst setup slack at the sinks of each register and its copies, counted
# as the cloning step counts them: the chain's SI pins, and buffers in
# front of them, are not sinks.
proc carries_chain {inst} {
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

if {$::env(TILE_QUERY) eq "clones"} {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    regsub {_clone[0-9]+$} $name "" original
    if {[$inst findITerm QN] ne "NULL"} {
      dict lappend drivers $original $inst
    }
  }
  foreach name $::env(TILE_REGISTERS) {
    if {![dict exists $drivers $name]} {
      emit clone $name 0 0 - - -
      continue
    }
    set sinks 0
    set worst 1e9
    set output 1e9
    set where ""
    foreach inst [dict get $drivers $name] {
      set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
      if {$slack < $output} {
        set output $slack
        set where [plain [$inst getName]]
      }
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [carries_chain [$iterm getInst]]} {
          continue
        }
        incr sinks
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        set worst [expr {min($worst, $slack)}]
      }
    }
    emit clone $name [llength [dict get $drivers $name]] $sinks [format %.2f $worst] [format %.2f $output] $where
  }
}

# ---------------------------------------------------------------------------
# Coefficient loop stages
# ---------------------------------------------------------------------------
# For each stage the worst D pin, and the clock of its worst path: late
# latency at the launch register, early latency at the capture register
# and the reconvergence credit, read from the path report
proc path_clock {end} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $end -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
    fail "no path to [get_full_name $end]"
  }
  if {!$::clock_tree_built} {
    return [list [plain $start] 0.00 0.00 0.00]
  }
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set launch -
  set capture -
  set crpr 0.0
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/CLK\s} $line -> delay time pin]} {
      if {$section eq "launch" && [plain $pin] eq [plain $start]} {
        set launch $time
      } elseif {$section eq "capture"} {
        set capture [expr {$time - $period}]
      }
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } else {
      regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr
    }
  }
  if {$capture eq "-" || ($launch eq "-" && [$::block findBTerm $start] eq "NULL")} {
    fail "no clock pin of [plain $start] or of [get_full_name $end] in the path report"
  }
  return [list [plain $start] $launch [format %.2f $capture] [format %.2f $crpr]]
}

if {$::env(TILE_QUERY) eq "stages"} {
  foreach {stage pattern} $::env(TILE_STAGES) {
    set pins {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [plain [$inst getName]]] && [$inst findITerm D] ne "NULL"} {
        lappend pins [sta::find_pin "[$inst getName]/D"]
      }
    }
    if {![llength $pins]} {
      emit stage $stage 0 - - - - - -
      continue
    }
    set worst 1e9
    set end ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
        set end $pin
      }
    }
    emit stage $stage [llength $pins] [plain [get_full_name $end]] [format %.2f $worst] {*}[path_clock $end]
  }
}

close $facts
