# ===========================================================================
# post_cts.tcl : SRAM clocks, branch trimming, budgets and repair
# ===========================================================================
# The recovery's copy of the top's post_cts.tcl: an SRAM behind a clock
# gate of its own (pre_cts.tcl of the recovery) gets its gate back, fed
# from the register tree a level higher than an ungated SRAM's buffer, so
# that the gate's delay still leaves the SRAM its lead; hold is repaired
# in a step of its own with the kit's delay cells
# (flow/grade_lp/hold_cells.tcl).

source $::env(TOP_FLOW_DIR)/paths.tcl
source /opt/signoff/sdc.tcl
# Hook scripts run inside a procedure, so what the procedures here share
# is global
set ::block [ord::get_db_block]
set ::trim_buffer [[ord::get_db] findMaster $::env(TOP_TRIM_BUFFER)]

# The clock source of a net, through buffers and inverters: the port name,
# or the clock gate that the path passes
proc tree_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new trim buffer that takes over the loads of net given in pins
proc new_buffer {name input pins location} {
  set inst [odb::dbInst_create $::block $::trim_buffer $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Leaf nets of the free-running register tree: loaded by flops and traced
# to the clk port without a clock gate
set free_leaves {}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      incr flops
    }
  }
  if {$flops && [tree_source $net] eq "clk"} {
    lappend free_leaves $net
  }
}
if {![llength $free_leaves]} {
  error "post_cts.tcl: the register tree of clk has no leaf net"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# net above the nearest leaf buffer, so that it arrives a level ahead of
# the flops and the trim below can set it exactly
set index 0
foreach entry $::sram_clocks {
  lassign $entry name old
  set pin [[$::block findInst $name] findITerm clk]
  set gated [lsearch -inline -index 0 $::sram_gates $name]
  if {$gated ne ""} {
    lassign $gated - gate_name gated_name
    set gate [$::block findInst $gate_name]
    set gated_net [$::block findNet $gated_name]
    $gated_net setSigType CLOCK
    [$gate findITerm GCLK] connect $gated_net
    $pin connect $gated_net
    set pin [$gate findITerm CLK]
  }
  lassign [centre $pin] pin_x pin_y
  set best ""
  set nearest 1e12
  foreach leaf $free_leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  if {$gated ne ""} {
    set driver [$above getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set above [[[$driver getInst] findITerm A] getNet]
    }
  }
  set buffer [new_buffer "sram_clock_buffer_$index" $above [list $pin] [list $pin_x $pin_y]]
  if {$gated ne ""} {
    # An ICGx1 takes 67 ps and a 141 ps slew at FF into the macro's clock
    # pin, so the gate sits beside the pin and a buffer drives the pin
    set macro_pin [[$::block findInst $name] findITerm clk]
    lassign [centre $macro_pin] macro_x macro_y
    $gate setLocation $macro_x $macro_y
    $gate setPlacementStatus PLACED
    $buffer setLocation $macro_x $macro_y
    new_buffer "sram_clock_buffer_gate_$index" $gated_net [list $macro_pin] [list $macro_x $macro_y]
  }
  utl::info FLW 921 [format "%s/clk on %s through %s." $name [$above getName] [$buffer getName]]
  incr index
}

# ---------------------------------------------------------------------------
# Branch trimming
# ---------------------------------------------------------------------------
# The tree builder balances its trees by their average arrival only, and
# the register branches behind clock gates land up to 200 ps apart. Each
# branch is delayed here by a chain of buffers to one target arrival at the
# slow corner. The tiles take that target less their insertion delay, and
# the SRAMs a lead ahead of it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::tile_insertion [insertion $::env(TILE_LIB_SS)]
set ::lead $::env(TOP_SRAM_CLOCK_LEAD)
set tolerance 6.0

# Branches as {trim pins, offset from the target, pins whose mean arrival
# they set}, by the name of a pin that stays with the branch. A chain
# ahead of the trim pins delays those pins alone: the flops of a leaf net
# (not the buffers that may share it), a clock gate's clock pin, a tile's
# or an SRAM's.
proc branches {} {
  set found [dict create]
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ddc_tile" || [string match fakeram* $master]} {
      set pin [$inst findITerm clk]
      set offset [expr {$master eq "ddc_tile" ? -$::tile_insertion : -$::lead}]
      dict set found [$pin getName] [list [list $pin] $offset [list $pin]]
      continue
    }
    if {![is_flop $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set source [tree_source $net]
    if {$source eq "clk"} {
      dict lappend leaves [$net getName] $clock
    } elseif {$source ni {"" clk hclk} && [tree_source [[$source findITerm CLK] getNet]] eq "clk"} {
      set gate [$source findITerm CLK]
      if {![dict exists $found [$gate getName]]} {
        dict set found [$gate getName] [list [list $gate] 0.0 {}]
      }
      set entry [dict get $found [$gate getName]]
      lset entry 2 [concat [lindex $entry 2] [list $clock]]
      dict set found [$gate getName] $entry
    }
  }
  dict for {net pins} $leaves {
    set name [lindex [lsort [lmap pin $pins {$pin getName}]] 0]
    dict set found $name [list $pins 0.0 $pins]
  }
  return $found
}

# Mean rising arrival of pins at the slow corner, in ps. The arrivals are
# read from the search, which a slack query brings up to date.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $pins {
    set pin [sta::find_pin [$iterm getName]]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $at clk WC] * 1e12}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The column of a branch: the index of the spine root that its clock
# comes from, or -1 for the tiles and the fabric clock
set ::spine_names [lmap net $::spine_roots {$net getName}]
proc spine_column {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set index [lsearch -exact $::spine_names [$net getName]]
    if {$index >= 0} {
      return $index
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      return -1
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return -1
}

# Latest arrival less offset over the branches, leaving out the SRAMs
proc trim_target {current arrivals} {
  set target -1e9
  dict for {name entry} $current {
    if {[lindex $entry 1] != -$::lead} {
      set target [expr {max($target, [dict get $arrivals $name] - [lindex $entry 1])}]
    }
  }
  return $target
}

# A column whose every branch is early by a step or more first gets the
# shortfall of its earliest-needing branch as buffers ahead of its delay
# line, shared by the whole column, before each branch is trimmed
set step $::env(TOP_TRIM_STEP)
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set current [branches]
  set arrivals [dict create]
  dict for {name entry} $current {
    dict set arrivals $name [mean_arrival [lindex $entry 2]]
  }
  set target [trim_target $current $arrivals]
  set shifts [dict create]
  dict for {name entry} $current {
    set column [spine_column [lindex $entry 0 0]]
    # An SRAM behind its own clock gate can land late, and a late branch
    # would hold back the delay line of its whole column
    if {$column < 0 || [lindex $entry 1] == -$::lead} {
      continue
    }
    set missing [expr {$target + [lindex $entry 1] - [dict get $arrivals $name]}]
    if {![dict exists $shifts $column] || $missing < [dict get $shifts $column]} {
      dict set shifts $column $missing
    }
  }
  set moved 0
  dict for {column shift} $shifts {
    set count [expr {int($shift / $step)}]
    utl::info FLW 944 [format "Column round %d: target %.1f ps, column %d may move %.1f ps, %d buffers." \
      $round $target $column $shift $count]
    if {$count < 1} {
      continue
    }
    set head [[[lindex $::spine_roots $column] getFirstOutput] getInst]
    while {[string match clock_line_* [$head getName]]} {
      set above [[[$head findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || ![string match clock_line_* [[$above getInst] getName]]} {
        break
      }
      set head [$above getInst]
    }
    set points [list [$head findITerm A]]
    for {set chain 0} {$chain < $count} {incr chain} {
      set buffer [new_buffer "clock_line_${column}_extra_$added" [[lindex $points 0] getNet] $points [$head getLocation]]
      set points [list [$buffer findITerm A]]
      incr added
    }
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 945 "Delay lines lengthened by $added buffers."

# The target is the latest arrival before trimming, over the flop
# branches and the tiles' clock pins plus their insertion. Each round adds
# to every short branch as many buffers as the shortfall holds chain steps
# of TOP_TRIM_STEP ps, rounded down, so that no branch overshoots. The
# first buffer ahead of a shared net can gain less than a step, since it
# unloads the driver, and the next round makes up for it.
set added 0
set target ""
for {set round 1} {$round <= 6} {incr round} {
  set current [branches]
  set arrivals [dict create]
  dict for {name entry} $current {
    dict set arrivals $name [mean_arrival [lindex $entry 2]]
  }
  if {$target eq ""} {
    set target [trim_target $current $arrivals]
  }
  set short 0
  set count 0
  dict for {name entry} $current {
    lassign $entry points offset sinks
    set missing [expr {$target + $offset - [dict get $arrivals $name]}]
    if {$missing <= $tolerance} {
      continue
    }
    set location [centre [lindex $points 0]]
    for {set chain 0} {$chain < max(1, int($missing / $step))} {incr chain} {
      set buffer [new_buffer "clock_trim_$added" [[lindex $points 0] getNet] $points $location]
      set points [list [$buffer findITerm A]]
      incr added
      incr count
    }
    incr short
  }
  utl::info FLW 922 [format "Trim round %d: target %.1f ps, %d of %d branches short, %d buffers added." \
    $round $target $short [dict size $current] $count]
  if {!$short} {
    break
  }

  # Chains stacked on one spot spread out when legalized, which delays
  # them further, so they are legalized before they are measured again
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 923 "Trimmed the clock branches with $added buffers."

# Trimming only adds delay, so a late SRAM stays late
dict for {name entry} [branches] {
  lassign $entry points offset sinks
  if {$offset != -$::lead} {
    continue
  }
  set late [expr {[mean_arrival $sinks] - ($target + $offset)}]
  set text [format "SRAM clock %s at %.1f ps, %.1f ps from its target %.1f ps." $name [mean_arrival $sinks] $late \
    [expr {$target + $offset}]]
  if {$late > $tolerance} {
    utl::warn FLW 946 $text
  } else {
    utl::info FLW 946 $text
  }
}

# ---------------------------------------------------------------------------
# Budgets against the built tree, then repair
# ---------------------------------------------------------------------------
# at_mean_arrival gives a reference pin only once the tree is built
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Both sign-off modes hold scan_en by case analysis, so it is timed here
# alone. Its tree reaches every scan flop and clock gate and takes about a
# period, while in test it settles over several slow shift cycles, so it
# gets four cycles of clk. Its reference is the mean arrival of clk, which
# the clk to hclk bound does not take out, so the fabric branch is left out.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
estimate_parasitics -placement

# The tree and the trim moved cells, so the nets at the tiles' pins are
# repeated again before repair (tile_nets.tcl)
source $::env(TOP_FLOW_DIR)/tile_nets.tcl
repair_tile_nets "clock tree"
detailed_placement
estimate_parasitics -placement

source $::env(LP_HOLD_CELLS_TCL)
repair_timing_helper -setup
lp_repair_hold repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
