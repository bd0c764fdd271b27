# ===========================================================================
# lagoon_ddc.impl.toml : files, modes, ports and crossings
# ===========================================================================

# Tile abstract from make tile-abstract. Another set of the same views can
# be given with -D tile_views=FOLDER.
[vars]
tile_views = "build/ddc_tile/abstract"

[files]
synth = "build/lagoon_ddc/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc/results/asap7/lagoon_ddc/base/6_final.odb"
gds = "build/lagoon_ddc/results/asap7/lagoon_ddc/base/6_final.gds"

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

# Tile partition, hardened by its own flow
[[macro]]
name = "ddc_tile"
lef = "$tile_views/ddc_tile.lef"
lib = { slow = "$tile_views/ddc_tile_ss.lib", typical = "$tile_views/ddc_tile_tt.lib", fast = "$tile_views/ddc_tile_ff.lib" }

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
