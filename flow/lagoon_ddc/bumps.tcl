# ===========================================================================
# bumps.tcl : supply feed points under the bump pads, as TOML
# ===========================================================================

# Each rail has a bump every 50 um in both directions, and the ground
# array is offset by half a pitch in x. A pad is 16 um square and feeds
# the rail's M9 straps that it covers, at three points on each strap.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad 16.0

# M9 straps of a net as {x_low x_high y_low y_high} in um
proc straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $found
}

set output [open $::env(REPORTS_DIR)/bumps.toml w]
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set points {}
  set bumps 0
  for {set x [expr {$pitch / 2 + $offset}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap [straps $net] {
        lassign $strap x_low x_high y_low y_high
        set centre [expr {($x_low + $x_high) / 2}]
        if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} {
          continue
        }
        foreach step {-6.0 0.0 6.0} {
          set point_y [expr {$y + $step}]
          if {$point_y >= $y_low && $point_y <= $y_high} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }
  puts $output "# $net: $bumps bumps, [llength $points] points"
  puts $output "sources.$net = \["
  foreach point $points {
    puts $output "  $point,"
  }
  puts $output "\]"
  utl::info FLW 940 "$net: $bumps bumps, [llength $points] feed points."
}
close $output
