# ===========================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ===========================================================================

# at_mean_arrival adds a reference pin only once the tree is built. ORFS
# unsets SDC_FILE by this stage, so the path comes in TILE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
