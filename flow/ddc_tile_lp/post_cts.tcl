# ===========================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ===========================================================================
# As the tile's own post_cts.tcl, with hold repaired in a step of its own
# by the kit's delay cells (flow/grade_lp/hold_cells.tcl).

# at_mean_arrival adds a reference pin only once the tree is built. ORFS
# unsets SDC_FILE by this stage, so the path comes in TILE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

source $::env(LP_HOLD_CELLS_TCL)
repair_timing_helper -setup
lp_repair_hold repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
