# ===========================================================================
# handoff.tcl : netlist, parasitics, models and mode SDC for hand-off
# ===========================================================================

# Run through ORFS's 'run' target with HANDOFF_STEP set to netlist, corner
# or mode, and CORNERS set to the corners that the step needs.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_VIEW_DIR)
set step $::env(HANDOFF_STEP)
set corner_names {WC ss TC tt BC ff}
file mkdir $folder

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
if {$step eq "netlist"} {
  write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v
  utl::info FLW 950 "Wrote the netlist from [file tail $::env(HANDOFF_ODB)]."
  exit
}

# ---------------------------------------------------------------------------
# Abstract, parasitics and timing model of one corner
# ---------------------------------------------------------------------------
# The abstract is written before extraction, which drops the router's
# patches from the database in memory. ASAP7 has a single set of
# extraction rules, so the SPEF of every corner holds the same RC.
set ::clock_tree_built 1
if {$step eq "corner"} {
  set corner $::env(CORNERS)
  set name [dict get $corner_names $corner]
  if {$corner eq "WC"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $folder/${design}_$name.spef
  write_spef $spef
  read_spef $spef

  # write_timing_model counts a port's driving cell into every arc, so the
  # model is written from a copy of the SDC without set_driving_cell. The
  # SPEF is read again after the SDC, whose set_load would otherwise stale
  # it.
  set input [open $::env(SDC_FILE)]
  set lines [split [read $input] "\n"]
  close $input
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  set sdc $::env(OBJECTS_DIR)/${design}_model.sdc
  set output [open $sdc w]
  puts $output [join $kept "\n"]
  close $output
  utl::info FLW 951 "Left [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines out of the model's SDC."
  read_sdc $sdc
  read_spef $spef

  write_timing_model -library_name ${design}_$name -cell_name $design $folder/${design}_$name.lib
  utl::info FLW 952 "Wrote the $name model and SPEF from [file tail $::env(HANDOFF_ODB)]."
  exit
}

# ---------------------------------------------------------------------------
# SDC of one mode
# ---------------------------------------------------------------------------
# Both corners are loaded with their own SPEF, as in the flow, so that the
# reference pins of the port budgets are those nearest the mean arrival at
# both.
set mode $::env(HANDOFF_MODE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/${design}_[dict get $corner_names $corner].spef
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $folder/${design}_$mode.sdc
utl::info FLW 953 "Wrote the $mode SDC."
