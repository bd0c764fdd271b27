# ===========================================================================
# make_bad.tcl : tile and top copies that miss their level targets
# ===========================================================================

# Deliberate bad inputs of the level targets check. The tile copy has two
# of every five logic cells swapped to SLVT, and the top copy has tile 4
# of the north row in R0 and tile 5 moved 4 um east, which opens a 12 um
# channel. The copies go to LEVEL_BAD_TILE and LEVEL_BAD_TOP.
proc read_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Tile: SLVT share of about 40%
set db [read_copy $::env(LEVEL_TILE_ODB)]
set index 0
foreach inst [[[$db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_[LR]$} $name -> base] && [incr index] % 5 < 2} {
    set slvt [$db findMaster ${base}_SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
odb::write_db $db $::env(LEVEL_BAD_TILE)

# Top: one tile turned and one moved
set db [read_copy $::env(LEVEL_TOP_ODB)]
set block [[$db getChip] getBlock]
set turned [$block findInst u_tile_4]
$turned setPlacementStatus PLACED
$turned setOrient R0
set moved [$block findInst u_tile_5]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
odb::write_db $db $::env(LEVEL_BAD_TOP)
