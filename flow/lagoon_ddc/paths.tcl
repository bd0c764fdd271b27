# ===========================================================================
# paths.tcl : stage loading and path rows for the top's reports
# ===========================================================================

# The database of a stage, timed from the committed SDC as sign-off reads
# it: functional mode, clocks propagated once the tree is built, and the
# best parasitics the stage has (the final SPEF, extraction after detailed
# routing, else the placement estimate)
proc load_stage {stage} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
  read_sdc $::env(TOP_SDC)
  source $::env(LAYER_PARASITICS_FILE)

  set spef $::env(RESULTS_DIR)/$stage.spef
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return "$stage.spef"
  }
  if {[string index $stage 0] >= 5 && $stage ne "5_1_grt"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/report_$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return "extraction"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# The tile's insertion delay at the rise of clk, in ps, from its timing
# model
proc insertion {lib} {
  set input [open $lib]
  set text [read $input]
  close $input
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $text -> value]} {
    error "[file tail $lib] has no max_clock_tree_path"
  }
  return $value
}

# Worst slack of one side at one corner, in ps
proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes [list $corner] -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# Registers whose names match a glob, for -from and -to
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Tile pins whose names match a glob
proc tile_pins {tile pattern} {
  return [get_pins -quiet "$tile/$pattern"]
}

# One row a path group: worst setup slack at the slow corner, worst hold
# slack at the fast one, and the endpoint of the worst setup path. A tile's
# outputs are passed through, since its clock pin starts those paths.
proc row {label from to {way -from}} {
  if {![llength $from] || ![llength $to]} {
    puts [format "%-34s %10s" $label "no path"]
    return
  }
  # A search frees the paths of the one before, so each is read at once
  set setup [find_timing_paths $way $from -to $to -path_delay max -sort_by_slack]
  if {![llength $setup]} {
    puts [format "%-34s %10s" $label "untimed"]
    return
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set endpoint [get_full_name [get_property [lindex $setup 0] endpoint]]
  set hold [find_timing_paths $way $from -to $to -path_delay min -sort_by_slack]
  set hold_slack [get_property [lindex $hold 0] slack]
  puts [format "%-34s %10.1f %10.1f  %s" $label $setup_slack $hold_slack $endpoint]
}

# Pixel lanes from the west pins through the line buffer units to the
# tiles' window column registers
proc feeder_rows {} {
  set feeder [registers {u_stream_feeder.*}]
  row "pixel ports to input register" [get_ports pix_*] $feeder
  for {set lane 0} {$lane < 8} {incr lane} {
    set unit [registers "gen_lane\\\[$lane\\\].u_lb_unit*"]
    row "input register to line buffer $lane" $feeder $unit
    row "line buffer $lane to tile $lane" $unit [tile_pins u_tile_$lane col_*]
  }
}

# Records from the tiles' pins through the merge tree and the FIFO to the
# east pins
proc record_rows {} {
  set first {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set stage [registers "u_rec_merge.gen_first\\\[$pair\\\].*"]
    lappend first $stage
    foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      row "tile $tile records to M1 $pair" [tile_pins u_tile_$tile det_*] $stage -through
    }
  }
  set second {}
  for {set pair 0} {$pair < 2} {incr pair} {
    set stage [registers "u_rec_merge.gen_second\\\[$pair\\\].*"]
    lappend second $stage
    row "M1 to M2 $pair" [concat {*}[lrange $first [expr {2 * $pair}] [expr {2 * $pair + 1}]]] $stage
  }
  set third [registers {u_rec_merge.u_merge_third.*}]
  row "M2 to M3" [concat {*}$second] $third
  set fifo [registers {u_rec_fifo.*}]
  row "M3 to record FIFO" $third $fifo
  row "record FIFO to rec_* ports" $fifo [get_ports {rec_valid rec_data[*]}]
  row "rec_ready to record FIFO" [get_ports rec_ready] $fifo
}

proc row_heading {} {
  puts [format "\n%-34s %10s %10s  %s" "Paths" "setup ps" "hold ps" "worst setup endpoint"]
}
