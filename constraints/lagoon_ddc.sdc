# ===========================================================================
# lagoon_ddc.sdc : clocks, port budgets and modes of the top level
# ===========================================================================

source /opt/signoff/sdc.tcl

# Mode: the flow runs without one and leaves scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
  set clk_period  5000
  set hclk_period 5000
} else {
  set clk_period  889
  set hclk_period 4000
}

# Compute clock, west edge
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, east edge, asynchronous to clk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional sign-off holds the scan muxes on their functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift sign-off times the chains alone. The flow leaves scan_en free,
  # so that shift paths get their hold repair with the functional ones.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Every input, both clocks too, comes from a BUFx4 of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Record and scan outputs feed a flop beside the edge, AHB outputs the
# fabric's read mux
set_load 4 [get_ports {rec_valid rec_data[*] scan_out[*]}]
set_load 8 [get_ports {hrdata[*] hreadyout hresp}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. In shift, at
# 200 MHz, every port keeps 40% of the period.
if {$mode eq "shift"} {
  set pixel_budget      2000
  set record_budget     2000
  set bus_input_budget  2000
  set bus_output_budget 2000
} else {
  set pixel_budget      355
  set record_budget     445
  set bus_input_budget  1800
  set bus_output_budget 2000
}
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Pixel stream, west edge
# ---------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_valid pix_line_start pix_swath_start pix_meas[*] pix_ref[*]}]
set_input_delay {*}$clk_edge -max $pixel_budget $pixel_inputs
set_input_delay {*}$clk_edge -min 0 $pixel_inputs

# ---------------------------------------------------------------------------
# Defect records, east edge
# ---------------------------------------------------------------------------
set_input_delay {*}$clk_edge -max $record_budget [get_ports rec_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports rec_ready]
set_output_delay {*}$clk_edge -max $record_budget [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {rec_valid rec_data[*]}]

# ---------------------------------------------------------------------------
# AHB-Lite, east edge
# ---------------------------------------------------------------------------
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_edge -max $bus_input_budget $bus_inputs
set_input_delay {*}$hclk_edge -min 0 $bus_inputs
set_output_delay {*}$hclk_edge -max $bus_output_budget $bus_outputs
set_output_delay {*}$hclk_edge -min 0 $bus_outputs

# ---------------------------------------------------------------------------
# Scan, east edge
# ---------------------------------------------------------------------------
# Chains 0 to 15 shift on clk and chain 16 on hclk. Each scan port keeps
# 40% of the period of its clock in every mode.
set clk_scan [expr {0.4 * $clk_period}]
set hclk_scan [expr {0.4 * $hclk_period}]
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}

# scan_en is static in operation and held by case analysis in both sign-off
# modes, so only the flow times it. The whole period is left to its tree,
# which reaches every scan flop and clock gate.
set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

set_input_delay {*}$clk_edge -max $clk_scan $compute_scan_in
set_input_delay {*}$clk_edge -min 0 $compute_scan_in
set_output_delay {*}$clk_edge -max $clk_scan $compute_scan_out
set_output_delay {*}$clk_edge -min 0 $compute_scan_out
set_input_delay {*}$hclk_edge -max $hclk_scan [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_edge -max $hclk_scan [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and hresetn are asynchronous at the pins and meet only the first
# stage of their own reset_sync. Each is bounded by one compute period and
# has no hold check, since the synchronizer absorbs any arrival.
set reset_inputs [get_ports {rst_n hresetn}]
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# AHB handshake between hclk and clk
# ---------------------------------------------------------------------------
# The request, acknowledge and reset flag cross through two-flop
# synchronizers, and the address, data and response are held stable while
# they are sampled. Every crossing is bounded by one compute period, and
# none has a hold check, because no edge of one clock is related to the other.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
