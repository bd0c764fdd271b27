# ===========================================================================
# route.tcl : tie nets of the spare cells routed
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(SPARE_PLACED_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# A new router session reads the clock wires' tapered pin shapes as
# spacing markers under their non-default rules (run lagoon_ddc-10) and
# would rip them up, so the rules are set aside while it runs
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 977 "Set aside the non-default rules of [expr {[llength $ruled_nets] / 2}] nets."

detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1

foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
