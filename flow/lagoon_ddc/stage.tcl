# ===========================================================================
# stage.tcl : stage loading for the top's reports
# ===========================================================================
# Sourced after paths.tcl, whose load_stage this replaces: its SPEF branch
# took the scene names for objects and stopped on a routed stage. paths.tcl
# is an input of the clock tree stage, so it stays as that stage read it.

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

