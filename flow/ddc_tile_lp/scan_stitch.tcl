# ===========================================================================
# scan_stitch.tcl : scan chains stitched by clock branch, then placement
# ===========================================================================
# The recovery's stitch of the tile. Release 1.3's chains ran through the
# tile in placement order alone, so that 458 of its 604 scan-step hold
# cells sat on steps between two gated branches, where the capture branch
# below its own clock gate arrives late against the launch and the clock
# derate counts on both sides of the gate (hold census, specification
# section 16). Here the flops are grouped by the clock gate above them
# (or the free-running tree), each chain takes whole groups as far as its
# share allows, and a chain finishes one group before it steps to the
# next, so that almost every step shares its clock branch.
#
# Chains keep equal lengths (the larger take one more flop), start at
# scan_in[i] and end at scan_out[i]. SDFH has only QN, so each flop
# inverts the chain.
set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock gate above a flop, through buffers and inverters, or "free"
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return free
}

# ---------------------------------------------------------------------------
# Groups by clock gate, in the order of their centres from west to east
# ---------------------------------------------------------------------------
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend groups [clock_gate $inst] $inst
    incr count
  }
}
set centres {}
dict for {gate members} $groups {
  set x 0
  foreach inst $members {
    set x [expr {$x + [lindex [location $inst] 0]}]
  }
  lappend centres [list $gate [expr {$x / [llength $members]}]]
}
set order {}
foreach entry [lsort -integer -index 1 $centres] {
  lappend order [lindex $entry 0]
}

# Flops in group order, each group's flops from west to east, cut into
# chains of equal length. A group that a cut divides keeps its two parts
# on the chains either side.
set sequence {}
foreach gate $order {
  set members {}
  foreach inst [dict get $groups $gate] {
    lappend members [list [lindex [location $inst] 0] $inst]
  }
  foreach entry [lsort -integer -index 0 $members] {
    lappend sequence [lindex $entry 1]
  }
}

# ---------------------------------------------------------------------------
# Order inside a chain
# ---------------------------------------------------------------------------
# Nearest flop first, from the flop nearest the chain's scan input. A step
# to a flop behind another clock gate counts 60 um more, so that the chain
# finishes one branch before it moves to the next.
proc walk {flops start} {
  set remaining {}
  foreach inst $flops {
    lappend remaining [list $inst [location $inst] [clock_gate $inst]]
  }
  set here $start
  set gate ""
  set chain {}
  set penalty [ord::microns_to_dbu 60]
  while {[llength $remaining]} {
    set nearest -1
    set best 0
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set gap [distance [lindex $remaining $i 1] $here]
      if {$gate ne "" && [lindex $remaining $i 2] ne $gate} {
        set gap [expr {$gap + $penalty}]
      }
      if {$nearest < 0 || $gap < $best} {
        set best $gap
        set nearest $i
      }
    }
    lassign [lindex $remaining $nearest] inst here gate
    lappend chain $inst
    set remaining [lreplace $remaining $nearest $nearest]
  }
  return $chain
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %9s  %s" chain flops branches "first / last"]

for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [$scan_in getBBox]
  set order [walk $part [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]

  # Scan in to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Each flop's QN to the next one's SI
  set steps 0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
    set gate [clock_gate $inst]
    if {$previous ne "" && $gate ne $previous} {
      incr steps
    }
    set previous $gate
  }

  # Last flop to scan out, in place of the RTL's tie-off
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report [format "%-6d %7d %9d  %s / %s" $chain [llength $order] $steps \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  utl::info FLW 904 "Chain $chain: [llength $order] flops, $steps steps between clock branches."
}
close $report
utl::info FLW 903 "Stitched $count scan flops into $chains chains by clock branch, [dict size $groups] branches."
