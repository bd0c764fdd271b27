# ===========================================================================
# pins.tcl : tile pins on the north edge, grouped by interface
# ===========================================================================

# Interfaces from west to east. The clock sits near the middle of the edge.
set interfaces {
  {coef_ld_*}
  {coef_wb_*}
  {col_*}
  {clk rst_n scan_en}
  {cfg_*}
  {det_*}
  {scan_in* scan_out*}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals $bterm
  }
}

set groups {}
set total 0
foreach patterns $interfaces {
  set names {}
  foreach bterm $signals {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lappend groups $names
  incr total [llength $names]
}

# A port left out of the list would be free to go to any edge
set ports [llength $signals]
if {$total != $ports} {
  error "pins.tcl: [expr {$ports - $total}] of $ports ports are in no interface group"
}

# Each interface gets a share of the edge in proportion to its pins
set placed 0
set width [expr {$east - $west}]
foreach names $groups {
  set low [expr {$west + $width * $placed / $total}]
  incr placed [llength $names]
  set high [expr {$west + $width * $placed / $total}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $low $high]
}
