# ===========================================================================
# ddc_tile_spares.toml : sign-off of the tile with spare cells
# ===========================================================================

include = [
  "signoff/ddc_tile.limits.toml",
  "signoff/ddc_tile.function.toml",
  "signoff/ddc_tile.checks.toml",
]
design = "designs/ddc_tile.json"

# The netlist is release 1.0's synthesis, the layout make spares-tile-eco's
[files]
synth = "build/ddc_tile/results/asap7/ddc_tile/base/1_2_yosys.v"
odb   = "build/ddc_tile/results/asap7/ddc_tile/spares/6_final.odb"
gds   = "build/ddc_tile/results/asap7/ddc_tile/spares/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# The start is release 1.0's signed-off tile. The spare cells and their tie
# nets are new, which the netlist and logic comparisons would count, so
# they are left out by name. The check leaves filler and decap cells out,
# which the ECO takes out and fills in again. Base layers can't be kept,
# because the spares are new cells. The router moves wires of other nets
# that lie in the way of a tie net, on M2 to M6, so no routing layer is
# kept.
[frozen]
start  = "build/ddc_tile/results/asap7/ddc_tile/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare cells and their tie nets, added on purpose, with inputs tied and outputs open"
