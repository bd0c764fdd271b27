# ===========================================================================
# lagoon_ddc_spares.toml : sign-off of the top with spare cells
# ===========================================================================

include = [
  "signoff/lagoon_ddc.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc.checks.toml",
]
design = "designs/lagoon_ddc_rec_high.json"
patience = 4

# Release 1.1's patched sources and netlist, the tile with spares from make
# spares-tile-eco and its views from make spares-tile-views, and the layout
# from make spares-top-eco
[vars]
tile_views = "build/ddc_tile/abstract_spares"
tile_gds = "build/ddc_tile/results/asap7/ddc_tile/spares/6_final.gds"

[files]
synth = "build/rec_high/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc/results/asap7/lagoon_ddc/spares/6_final.odb"
gds = "build/lagoon_ddc/results/asap7/lagoon_ddc/spares/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.1
# ---------------------------------------------------------------------------
# The start is release 1.1's signed-off top. The spare cells and their tie
# nets are new, which the netlist and logic comparisons would count, so
# they are left out by name. The check leaves filler and decap cells out,
# which the ECO takes out and fills in again. Base layers can't be kept,
# because the spares are new cells. The router moves wires of other nets
# that lie in the way of a tie net, on M2 to M7, and the power straps on M8
# and M9 are kept.
[frozen]
start  = "build/lagoon_ddc/results/asap7/lagoon_ddc/rec_high_timing/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "logic", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["spare_*"]
reason = "spare cells and their tie nets, added on purpose, with inputs tied and outputs open"
