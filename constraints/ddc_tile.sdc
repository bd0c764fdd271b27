# ===========================================================================
# ddc_tile.sdc : clock, port budgets and modes of the tile
# ===========================================================================

source /opt/signoff/sdc.tcl

# Mode, func unless sign-off names another
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------------
# Compute clock
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  # Shift holds scan_en high, so only the chains are timed. The flow runs
  # with it free, so that the shift paths get hold repair as well.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Every input, the clock too, is driven by a BUFx4 in the spine. Timing
# views are written without it, because write_timing_model would add its
# delay to every arc.
if {![info exists ::env(TILE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# A spine flop's D pin (0.6 fF) and up to 20 um of M4 or M5
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the tile's registers. The
# minimum of 0 takes no credit for a spine flop's clock-to-output, which is
# left to cover the skew between the spine and the tile.
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set input_budget  2000
  set output_budget 2500
} else {
  set input_budget  355
  set output_budget 445
}

# Column, settings, kernel links, reset and scan in. The spine has 40% of
# the period for its clock-to-output and two buffered wire segments, and
# the tile keeps the rest for the reset and scan enable trees.
set spine_inputs [get_ports {col_* cfg_* coef_ld_* coef_wb_req coef_wb_run rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Write-back beats, records and scan out. Each leaves a flop at the tile's
# pins, so half the period is left to the spine, which carries coef_wb_* to
# the coefficient controller at its centre.
set spine_outputs [get_ports {coef_wb_valid coef_wb_data* det_* scan_out*}]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
