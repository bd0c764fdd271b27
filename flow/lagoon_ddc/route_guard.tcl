# ===========================================================================
# route_guard.tcl : routing kept out of the tile rows below M6
# ===========================================================================

# The tile abstract leaves a strip of 1.06 um open on every layer along the
# tile's far edge, and the channels and die margins are open too. Global
# routing used them to take a clock net 250 um round a congested spot on
# M2 and M3 (290 ps at the fast corner). Obstructions on M1 to M5 cover the
# tile rows up to 1 um from the spine, so that only the tiles' open M6
# bands and M7 carry the top's wires over them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddc_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set gap [ord::microns_to_dbu 1.0]

set count 0
foreach name {M1 M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {$spine_bottom - $gap}]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$spine_top + $gap}] [$die xMax] [$die yMax]
  incr count 2
}
utl::info FLW 950 [format "Added %d routing obstructions below M6 outside the spine (%.2f to %.2f um)." \
  $count [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top]]
