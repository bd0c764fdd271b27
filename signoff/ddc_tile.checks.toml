# ===========================================================================
# ddc_tile.checks.toml : modes, ports and inserted scan of the tile
# ===========================================================================

# Functional mode, scan_en free as in the flow
[[mode]]
name = "func"
sdc  = ["constraints/ddc_tile.sdc"]

# Scan shift at 200 MHz, scan_en held high by the same file
[[mode]]
name = "shift"
sdc  = ["constraints/ddc_tile.sdc"]

# Every port is driven by a BUFx4 in the spine and loaded by a spine flop
# with up to 20 um of wire
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Inputs from spine flops beside the tile: the spine keeps 40% of the
# period for its clock-to-output and wire, the tile the rest for the reset
# and scan enable trees
[[timing.port]]
name     = ["col_*", "cfg_*", "coef_ld_*", "coef_wb_req", "coef_wb_run", "rst_n", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

# Outputs launched by flops at the tile pins: half the period is left to
# the spine, which carries the write-back beats to its centre
[[timing.port]]
name      = ["coef_wb_valid", "coef_wb_data*", "det_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# The same shares of the 5 ns shift period
[[timing.port]]
name     = ["col_*", "cfg_*", "coef_ld_*", "coef_wb_req", "coef_wb_run", "rst_n", "scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["coef_wb_valid", "coef_wb_data*", "det_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

# Scan is added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for SDFH scan flops after floorplan and stitched into two chains after global placement"
