# ===========================================================================
# tapcell.tcl : spine rows with taps and end caps
# ===========================================================================

set block [ord::get_db_block]

# Rows under the tile rows and their channels would take taps and end caps
# that serve nothing, so only the rows that lie wholly in the spine stay
set spine_bottom 1e9
set spine_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddc_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 911 "Removed $removed rows outside the spine."

# Row pieces beside the SRAMs that are too short for a tap of their own go
# too, since a cell there would lie beyond the tap distance
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5
