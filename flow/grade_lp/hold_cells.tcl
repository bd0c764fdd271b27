# ===========================================================================
# hold_cells.tcl : hold repair with the kit's delay cells
# ===========================================================================
# The platform bars every *xp* cell, the HB delay cells among them, so
# release 1.3's hold repair strung BUFx2 cells: 3.1 of them on each input
# port path of the tile and up to 7 on the top's (hold census,
# specification section 16). Hold repair takes the buffer with the most
# delay for its area, and HB4xp67 gives about 35 ps at FF for 0.102 um2
# against BUFx2's 14 ps for 0.073 um2. The RVT delay cells are freed for
# hold repair alone and barred again after it, so that setup repair and
# repair_design never pick them.
proc lp_hold_cells {} {
  return [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
}

proc lp_repair_hold {args} {
  # One of each for every corner loaded
  set cells [lp_hold_cells]
  set names [lsort -unique [lmap cell $cells {get_name $cell}]]
  if {[llength $names] != 4} {
    error "hold_cells.tcl: found [llength $names] of the 4 RVT HB delay cells"
  }
  unset_dont_use $cells
  set failed [catch {uplevel 1 $args} message options]
  set_dont_use $cells
  if {$failed} {
    return -options $options $message
  }
}
