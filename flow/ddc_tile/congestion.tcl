# ===========================================================================
# congestion.tcl : global-route congestion map, stop on overflow
# ===========================================================================

# The routing heat map is filled only in a GUI session, which runs
# offscreen here. Each of its tiles holds the usage of its fullest layer,
# in per cent of the capacity.
set ::congestion_table $::env(REPORTS_DIR)/congestion.csv
set ::congestion_image $::env(REPORTS_DIR)/congestion.png
file delete -force $::congestion_table $::congestion_image
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $::congestion_table
  gui::fit
  save_image -resolution 0.05 $::congestion_image
} false
if {![file exists $::congestion_table]} {
  utl::error FLW 910 "No routing heat map was written, so congestion is unchecked."
}

# Coarse map of the worst tile in each 8 um square
set input [open $::congestion_table]
gets $input
set worst 0.0
set over 0
set tiles 0
set cells {}
while {[gets $input text] >= 0} {
  lassign [split $text ,] x0 y0 x1 y1 usage
  incr tiles
  if {$usage > 100.0} {
    incr over
  }
  set worst [expr {max($worst, $usage)}]
  set key [expr {int($x0 / 8)}],[expr {int($y0 / 8)}]
  if {![dict exists $cells $key] || [dict get $cells $key] < $usage} {
    dict set cells $key $usage
  }
}
close $input

set columns [expr {int([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 8) + 1}]
set rows [expr {int([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]] / 8) + 1}]
set report [open $::env(REPORTS_DIR)/congestion.rpt w]
puts $report "Worst layer usage (%) of the global-route tiles in each 8 um square, north up"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set text [format "%5.0f um " [expr {$row * 8}]]
  for {set column 0} {$column < $columns} {incr column} {
    set usage 0
    if {[dict exists $cells $column,$row]} {
      set usage [dict get $cells $column,$row]
    }
    append text [format " %4.0f" $usage]
  }
  puts $report $text
}
puts $report [format "%d tiles, worst %.1f%%, %d over capacity" $tiles $worst $over]
close $report

if {$over} {
  utl::error FLW 911 "Global routing overflows in $over tiles (worst $worst%)."
}
utl::info FLW 912 [format "Global route holds within capacity: worst tile %.1f%% of %d." $worst $tiles]
