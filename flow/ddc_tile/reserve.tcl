# ===========================================================================
# reserve.tcl : M6 routing blockages kept for the top's buses
# ===========================================================================

# One band of TILE_RESERVE_HEIGHT in every grid period, across the whole
# width of the tile, counted from the bottom of the core as the straps are.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M6]
set die [$block getDieArea]
set core [$block getCoreArea]

set pitch  [ord::microns_to_dbu $::env(TILE_GRID_PITCH)]
set offset [ord::microns_to_dbu $::env(TILE_RESERVE_OFFSET)]
set height [ord::microns_to_dbu $::env(TILE_RESERVE_HEIGHT)]

set bands 0
for {set bottom [expr {[$core yMin] + $offset}]} {$bottom + $height <= [$core yMax]} {incr bottom $pitch} {
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [expr {$bottom + $height}]
  incr bands
}
utl::info FLW 901 "Reserved $bands M6 bands of $::env(TILE_RESERVE_HEIGHT) um for top-level buses."
