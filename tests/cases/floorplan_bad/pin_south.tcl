# ===========================================================================
# pin_south.tcl : placed tile copy with clk on the south edge
# ===========================================================================

# A deliberate bad input of the floorplan check, written to TILE_BAD_ODB
read_db $::env(TILE_CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm clk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
write_db $::env(TILE_BAD_ODB)
