# ===========================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ===========================================================================

# The tile is cut into one vertical slice a chain, with equal flop counts.
# Each slice is walked in columns, down the first and up the next, so that
# every chain starts and ends at the north edge, where the pins are. SDFH
# has only QN, so each flop inverts the chain.
set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)
set columns 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s  %s" chain flops "first / last"]

for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # Serpentine through the slice
  set order {}
  set size [llength $slice]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $slice [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    }
  }

  # Scan in to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Each flop's QN to the next one's SI
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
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

  puts $report [format "%-6d %7d  %s / %s" $chain [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}
close $report
utl::info FLW 903 "Stitched $count scan flops into $chains chains."
