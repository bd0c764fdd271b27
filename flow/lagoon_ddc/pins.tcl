# ===========================================================================
# pins.tcl : top-level pins by edge and interface, facing the spine
# ===========================================================================

set block [ord::get_db_block]

# Interfaces from south to north on each edge. The west edge takes the
# pixel lanes of the south tiles, the clock, reset and marks, then the
# lanes of the north tiles. The east edge takes scan, records and AHB.
set edges {
  west {
    {pix_meas[9:0] pix_ref[9:0]}
    {pix_meas[19:10] pix_ref[19:10]}
    {pix_meas[29:20] pix_ref[29:20]}
    {pix_meas[39:30] pix_ref[39:30]}
    {rst_n clk pix_valid pix_line_start pix_swath_start}
    {pix_meas[49:40] pix_ref[49:40]}
    {pix_meas[59:50] pix_ref[59:50]}
    {pix_meas[69:60] pix_ref[69:60]}
    {pix_meas[79:70] pix_ref[79:70]}
  }
  east {
    {scan_en scan_in[16:0] scan_out[16:0]}
    {rec_valid rec_ready rec_data[63:0]}
    {hclk hresetn hsel hready htrans[1:0] hwrite hsize[2:0] haddr[11:0]}
    {hwdata[31:0] hreadyout hresp hrdata[31:0]}
  }
}

# Bus ranges expand to one name a bit, lowest bit first
proc pin_names {item} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base high low]} {
    return [list $item]
  }
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# The pins of an edge are spread evenly on M4 tracks six apart, centred
# on the spine, whose place follows from the tile size as in macros.tcl
set tile_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddc_tile"} {
    set tile_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
set spine_bottom [expr {$::env(TOP_CHANNEL) / 2.0 + $tile_height}]
set spine_top [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]
set die [$block getDieArea]
set pitch 0.288

set placed {}
foreach {edge groups} $edges {
  set names {}
  foreach group $groups {
    foreach item $group {
      lappend names {*}[pin_names $item]
    }
  }
  set span [expr {$pitch * ([llength $names] - 1)}]
  if {$span > $spine_top - $spine_bottom} {
    error "pins.tcl: [llength $names] pins need [format %.1f $span] um on the $edge edge"
  }
  set y [expr {($spine_bottom + $spine_top - $span) / 2.0}]
  set x [expr {$edge eq "west" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins.tcl: no port $name"
    }
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    lappend placed $name
    set y [expr {$y + $pitch}]
  }
}

# Every signal port has its place in the lists above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] is on no edge"
  }
}
