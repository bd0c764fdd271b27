# ===========================================================================
# lagoon_ddc.checks.toml : modes, ports, power and crossings of the top
# ===========================================================================

# One SDC for both modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/lagoon_ddc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lagoon_ddc.sdc"]

# In functional mode the scan ports keep 40% of the period of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port is driven by a BUFx4 of the neighbouring block and loads a
# flop beside the edge, with the wire to it
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift at 200 MHz gives every port 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is swapped in after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Tile partition, hardened by its own flow. Its sign-off run is found
# under build/signoff by the digest of this GDS.
[[macro]]
name = "ddc_tile"
lef = "$tile_views/ddc_tile.lef"
lib = { slow = "$tile_views/ddc_tile_ss.lib", typical = "$tile_views/ddc_tile_tt.lib", fast = "$tile_views/ddc_tile_ff.lib" }
gds = "$tile_gds"


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The workload bench run, over the stream alone. Each rail is fed by bumps
# 50 um apart, the ground array offset by 25 um in x, each a 16 um pad over
# the rail's M9 straps with three points a strap. make top-bumps writes
# the points from the floorplan's grid.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
# VDD: 28 bumps, 132 points
sources.VDD = [
  ["M9", 26.800, 19.000],
  ["M9", 26.800, 25.000],
  ["M9", 26.800, 31.000],
  ["M9", 26.800, 69.000],
  ["M9", 26.800, 75.000],
  ["M9", 26.800, 81.000],
  ["M9", 26.800, 119.000],
  ["M9", 26.800, 125.000],
  ["M9", 26.800, 131.000],
  ["M9", 26.800, 169.000],
  ["M9", 26.800, 175.000],
  ["M9", 26.800, 181.000],
  ["M9", 80.800, 19.000],
  ["M9", 80.800, 25.000],
  ["M9", 80.800, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 31.000],
  ["M9", 80.800, 69.000],
  ["M9", 80.800, 75.000],
  ["M9", 80.800, 81.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 81.000],
  ["M9", 80.800, 119.000],
  ["M9", 80.800, 125.000],
  ["M9", 80.800, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 131.000],
  ["M9", 80.800, 169.000],
  ["M9", 80.800, 175.000],
  ["M9", 80.800, 181.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000],
  ["M9", 124.000, 19.000],
  ["M9", 124.000, 25.000],
  ["M9", 124.000, 31.000],
  ["M9", 124.000, 69.000],
  ["M9", 124.000, 75.000],
  ["M9", 124.000, 81.000],
  ["M9", 124.000, 119.000],
  ["M9", 124.000, 125.000],
  ["M9", 124.000, 131.000],
  ["M9", 124.000, 169.000],
  ["M9", 124.000, 175.000],
  ["M9", 124.000, 181.000],
  ["M9", 178.000, 19.000],
  ["M9", 178.000, 25.000],
  ["M9", 178.000, 31.000],
  ["M9", 167.200, 19.000],
  ["M9", 167.200, 25.000],
  ["M9", 167.200, 31.000],
  ["M9", 178.000, 69.000],
  ["M9", 178.000, 75.000],
  ["M9", 178.000, 81.000],
  ["M9", 167.200, 69.000],
  ["M9", 167.200, 75.000],
  ["M9", 167.200, 81.000],
  ["M9", 178.000, 119.000],
  ["M9", 178.000, 125.000],
  ["M9", 178.000, 131.000],
  ["M9", 167.200, 119.000],
  ["M9", 167.200, 125.000],
  ["M9", 167.200, 131.000],
  ["M9", 178.000, 169.000],
  ["M9", 178.000, 175.000],
  ["M9", 178.000, 181.000],
  ["M9", 167.200, 169.000],
  ["M9", 167.200, 175.000],
  ["M9", 167.200, 181.000],
  ["M9", 232.000, 19.000],
  ["M9", 232.000, 25.000],
  ["M9", 232.000, 31.000],
  ["M9", 221.200, 19.000],
  ["M9", 221.200, 25.000],
  ["M9", 221.200, 31.000],
  ["M9", 232.000, 69.000],
  ["M9", 232.000, 75.000],
  ["M9", 232.000, 81.000],
  ["M9", 221.200, 69.000],
  ["M9", 221.200, 75.000],
  ["M9", 221.200, 81.000],
  ["M9", 232.000, 119.000],
  ["M9", 232.000, 125.000],
  ["M9", 232.000, 131.000],
  ["M9", 221.200, 119.000],
  ["M9", 221.200, 125.000],
  ["M9", 221.200, 131.000],
  ["M9", 232.000, 169.000],
  ["M9", 232.000, 175.000],
  ["M9", 232.000, 181.000],
  ["M9", 221.200, 169.000],
  ["M9", 221.200, 175.000],
  ["M9", 221.200, 181.000],
  ["M9", 275.200, 19.000],
  ["M9", 275.200, 25.000],
  ["M9", 275.200, 31.000],
  ["M9", 275.200, 69.000],
  ["M9", 275.200, 75.000],
  ["M9", 275.200, 81.000],
  ["M9", 275.200, 119.000],
  ["M9", 275.200, 125.000],
  ["M9", 275.200, 131.000],
  ["M9", 275.200, 169.000],
  ["M9", 275.200, 175.000],
  ["M9", 275.200, 181.000],
  ["M9", 329.200, 19.000],
  ["M9", 329.200, 25.000],
  ["M9", 329.200, 31.000],
  ["M9", 318.400, 19.000],
  ["M9", 318.400, 25.000],
  ["M9", 318.400, 31.000],
  ["M9", 329.200, 69.000],
  ["M9", 329.200, 75.000],
  ["M9", 329.200, 81.000],
  ["M9", 318.400, 69.000],
  ["M9", 318.400, 75.000],
  ["M9", 318.400, 81.000],
  ["M9", 329.200, 119.000],
  ["M9", 329.200, 125.000],
  ["M9", 329.200, 131.000],
  ["M9", 318.400, 119.000],
  ["M9", 318.400, 125.000],
  ["M9", 318.400, 131.000],
  ["M9", 329.200, 169.000],
  ["M9", 329.200, 175.000],
  ["M9", 329.200, 181.000],
  ["M9", 318.400, 169.000],
  ["M9", 318.400, 175.000],
  ["M9", 318.400, 181.000],
]
# VSS: 28 bumps, 132 points
sources.VSS = [
  ["M9", 56.000, 19.000],
  ["M9", 56.000, 25.000],
  ["M9", 56.000, 31.000],
  ["M9", 45.200, 19.000],
  ["M9", 45.200, 25.000],
  ["M9", 45.200, 31.000],
  ["M9", 56.000, 69.000],
  ["M9", 56.000, 75.000],
  ["M9", 56.000, 81.000],
  ["M9", 45.200, 69.000],
  ["M9", 45.200, 75.000],
  ["M9", 45.200, 81.000],
  ["M9", 56.000, 119.000],
  ["M9", 56.000, 125.000],
  ["M9", 56.000, 131.000],
  ["M9", 45.200, 119.000],
  ["M9", 45.200, 125.000],
  ["M9", 45.200, 131.000],
  ["M9", 56.000, 169.000],
  ["M9", 56.000, 175.000],
  ["M9", 56.000, 181.000],
  ["M9", 45.200, 169.000],
  ["M9", 45.200, 175.000],
  ["M9", 45.200, 181.000],
  ["M9", 99.200, 19.000],
  ["M9", 99.200, 25.000],
  ["M9", 99.200, 31.000],
  ["M9", 99.200, 69.000],
  ["M9", 99.200, 75.000],
  ["M9", 99.200, 81.000],
  ["M9", 99.200, 119.000],
  ["M9", 99.200, 125.000],
  ["M9", 99.200, 131.000],
  ["M9", 99.200, 169.000],
  ["M9", 99.200, 175.000],
  ["M9", 99.200, 181.000],
  ["M9", 153.200, 19.000],
  ["M9", 153.200, 25.000],
  ["M9", 153.200, 31.000],
  ["M9", 142.400, 19.000],
  ["M9", 142.400, 25.000],
  ["M9", 142.400, 31.000],
  ["M9", 153.200, 69.000],
  ["M9", 153.200, 75.000],
  ["M9", 153.200, 81.000],
  ["M9", 142.400, 69.000],
  ["M9", 142.400, 75.000],
  ["M9", 142.400, 81.000],
  ["M9", 153.200, 119.000],
  ["M9", 153.200, 125.000],
  ["M9", 153.200, 131.000],
  ["M9", 142.400, 119.000],
  ["M9", 142.400, 125.000],
  ["M9", 142.400, 131.000],
  ["M9", 153.200, 169.000],
  ["M9", 153.200, 175.000],
  ["M9", 153.200, 181.000],
  ["M9", 142.400, 169.000],
  ["M9", 142.400, 175.000],
  ["M9", 142.400, 181.000],
  ["M9", 207.200, 19.000],
  ["M9", 207.200, 25.000],
  ["M9", 207.200, 31.000],
  ["M9", 196.400, 19.000],
  ["M9", 196.400, 25.000],
  ["M9", 196.400, 31.000],
  ["M9", 207.200, 69.000],
  ["M9", 207.200, 75.000],
  ["M9", 207.200, 81.000],
  ["M9", 196.400, 69.000],
  ["M9", 196.400, 75.000],
  ["M9", 196.400, 81.000],
  ["M9", 207.200, 119.000],
  ["M9", 207.200, 125.000],
  ["M9", 207.200, 131.000],
  ["M9", 196.400, 119.000],
  ["M9", 196.400, 125.000],
  ["M9", 196.400, 131.000],
  ["M9", 207.200, 169.000],
  ["M9", 207.200, 175.000],
  ["M9", 207.200, 181.000],
  ["M9", 196.400, 169.000],
  ["M9", 196.400, 175.000],
  ["M9", 196.400, 181.000],
  ["M9", 250.400, 19.000],
  ["M9", 250.400, 25.000],
  ["M9", 250.400, 31.000],
  ["M9", 250.400, 69.000],
  ["M9", 250.400, 75.000],
  ["M9", 250.400, 81.000],
  ["M9", 250.400, 119.000],
  ["M9", 250.400, 125.000],
  ["M9", 250.400, 131.000],
  ["M9", 250.400, 169.000],
  ["M9", 250.400, 175.000],
  ["M9", 250.400, 181.000],
  ["M9", 304.400, 19.000],
  ["M9", 304.400, 25.000],
  ["M9", 304.400, 31.000],
  ["M9", 293.600, 19.000],
  ["M9", 293.600, 25.000],
  ["M9", 293.600, 31.000],
  ["M9", 304.400, 69.000],
  ["M9", 304.400, 75.000],
  ["M9", 304.400, 81.000],
  ["M9", 293.600, 69.000],
  ["M9", 293.600, 75.000],
  ["M9", 293.600, 81.000],
  ["M9", 304.400, 119.000],
  ["M9", 304.400, 125.000],
  ["M9", 304.400, 131.000],
  ["M9", 293.600, 119.000],
  ["M9", 293.600, 125.000],
  ["M9", 293.600, 131.000],
  ["M9", 304.400, 169.000],
  ["M9", 304.400, 175.000],
  ["M9", 304.400, 181.000],
  ["M9", 293.600, 169.000],
  ["M9", 293.600, 175.000],
  ["M9", 293.600, 181.000],
  ["M9", 347.600, 19.000],
  ["M9", 347.600, 25.000],
  ["M9", 347.600, 31.000],
  ["M9", 347.600, 69.000],
  ["M9", 347.600, 75.000],
  ["M9", 347.600, 81.000],
  ["M9", 347.600, 119.000],
  ["M9", 347.600, 125.000],
  ["M9", 347.600, 131.000],
  ["M9", 347.600, 169.000],
  ["M9", 347.600, 175.000],
  ["M9", 347.600, 181.000],
]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous resets, each through its own two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_slave.reset_flag_ack", "u_reg_bridge.acknowledge", "u_reg_bridge.reset_flag"]
reason = "the four-phase handshake: request, acknowledge, reset flag and its acknowledge, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "held stable while the request is high, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_read_data", "u_reg_bridge.response_error"]
reason = "held stable while the acknowledge is high, and taken only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both have bit 1 set, so the slave reads bit 1 alone"
