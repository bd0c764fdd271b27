# ===========================================================================
# late_capture.sdc : setup uncertainty longer than the compute period
# ===========================================================================

# A deliberate bad input of the flat timing check, read after the
# project's SDC: every compute path then misses setup.
set_clock_uncertainty -setup 1000 [get_clocks clk]
