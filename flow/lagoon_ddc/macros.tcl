# ===========================================================================
# macros.tcl : tiles, spine SRAMs and channel blockages
# ===========================================================================

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Snap up to the 48 nm pitch of M4 and M5, so macro pins land on tracks
proc on_grid {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

# ---------------------------------------------------------------------------
# Macros by kind
# ---------------------------------------------------------------------------
# A tile or line buffer takes the first number in its name (u_tile_3,
# gen_lane[3].u_lb_unit/...). The record FIFO is the 256x64 SRAM whose
# name holds rec.
set tiles [dict create]
set buffers [dict create]
set banks {}
set fifos {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -- [[$inst getMaster] getName] {
    ddc_tile {
      regexp {(\d+)} $name -> index
      dict set tiles $index $inst
    }
    fakeram7_64x256 {
      lappend banks $inst
    }
    fakeram_256x64 {
      if {[string match -nocase *rec* $name]} {
        lappend fifos $inst
      } else {
        regexp {(\d+)} $name -> index
        dict set buffers $index $inst
      }
    }
  }
}
foreach {kind found wanted} [list tiles [dict size $tiles] 8 \
                                 "line buffers" [dict size $buffers] 8 \
                                 "coefficient banks" [llength $banks] 1 \
                                 "record FIFOs" [llength $fifos] 1] {
  if {$found != $wanted} {
    error "macros.tcl: found $found $kind, expected $wanted"
  }
}
set bank [lindex $banks 0]
set fifo [lindex $fifos 0]

# ---------------------------------------------------------------------------
# Tile rows
# ---------------------------------------------------------------------------
# Tile k of the south row (R0) sits below tile k+4 of the north row (MX),
# so that both face the spine with their pins. Columns are one tile width
# plus one channel apart, with half a channel at each die edge.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE_HEIGHT)

set south_y [expr {$channel / 2.0}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [on_grid [expr {$channel / 2.0 + $column * ($tile_width + $channel)}]]
  place_macro -macro_name [[dict get $tiles $column] getName] \
    -location [list $x $south_y] -orientation R0
  place_macro -macro_name [[dict get $tiles [expr {$column + 4}]] getName] \
    -location [list $x $spine_top] -orientation MX
}

# ---------------------------------------------------------------------------
# Spine SRAMs
# ---------------------------------------------------------------------------
# One row from west to east, centred in the spine. Each entry gives the
# SRAM, its orientation and the width in um left free for logic on its
# west side. The SRAM pins are on the west edge in R0, so a mirrored line
# buffer (MY) faces east and a column's two buffers share their backs.
#   line buffers 0 and 4  after the pixel input registers at the west end
#   line buffers 1 and 5  the units of lanes 4 and 1 share the gap before them
#   coefficient bank      near the centre, its controller in the gap before it
#   line buffers 2 and 6  the unit of lane 2 faces the back of the bank
#   line buffers 3 and 7  the units of lanes 6 and 3 share the gap before 3,
#                         and the record FIFO is mirrored onto the back of 7
# What is left on the east side of the FIFO holds its control, the output
# register and the AHB slave, next to their pins.
set row [list \
  [dict get $buffers 0] R0 16 \
  [dict get $buffers 4] MY 0 \
  [dict get $buffers 1] R0 48 \
  [dict get $buffers 5] MY 0 \
  $bank                 R0 24 \
  [dict get $buffers 2] R0 17 \
  [dict get $buffers 6] MY 0 \
  [dict get $buffers 3] R0 28 \
  [dict get $buffers 7] R0 17 \
  $fifo                 MY 0]

set x 0.0
foreach {inst orientation gap} $row {
  set master [$inst getMaster]
  set x [on_grid [expr {$x + $gap}]]
  set y [on_grid [expr {$spine_bottom + ($spine - [microns [$master getHeight]]) / 2.0}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [microns [[$inst getBBox] xMax]]
}
set east_end [expr {$die_width - $x}]
if {$east_end < 12.0} {
  error "macros.tcl: the east end keeps only [format %.1f $east_end] um for the FIFO control and AHB slave"
}
utl::info FLW 910 [format "Spine SRAM row ends %.1f um from the east edge." $east_end]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The tile rows hold no cells: placement blockages cover the channels
# between tiles and the strips at the die edge, and tapcell.tcl removes
# the rows there.
set die_height [microns [$die yMax]]
foreach first {0 4} {
  set west 0.0
  for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $tiles [expr {$first + $column}]] getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    create_blockage -region [list $west $bottom [microns [$box xMin]] $top]
    set west [microns [$box xMax]]
  }
  create_blockage -region [list $west $bottom $die_width $top]
}
create_blockage -region [list 0 0 $die_width [microns [[[dict get $tiles 0] getBBox] yMin]]]
create_blockage -region [list 0 [microns [[[dict get $tiles 4] getBBox] yMax]] $die_width $die_height]
