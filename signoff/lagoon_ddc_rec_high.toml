# ===========================================================================
# lagoon_ddc_rec_high.toml : sign-off of the REC_HIGH ECO on the top
# ===========================================================================

include = [
  "signoff/lagoon_ddc.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc.checks.toml",
]
design = "designs/lagoon_ddc_rec_high.json"
patience = 4

# The patched sources come from make rec-high-source, the resynthesized
# netlist from make rec-high-synth and the layout from make rec-high-eco
# (its timing variant).
# The tile keeps release 1.0's views and GDS.
[vars]
tile_views = "build/ddc_tile/abstract"
tile_gds = "build/ddc_tile/results/asap7/ddc_tile/eco/6_final.gds"

[files]
synth = "build/rec_high/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc/results/asap7/lagoon_ddc/rec_high_timing/6_final.odb"
gds = "build/lagoon_ddc/results/asap7/lagoon_ddc/rec_high_timing/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# The start is release 1.0's signed-off top. The ECO adds cells and nets
# and changes the function, so netlist, logic and base layers can't be
# kept. It adds flops to the clock tree's sinks, so clock_tree can't be
# kept either. The power straps above the signal layers are kept. The
# check leaves filler and decap cells out, which the ECO takes out and
# fills in again.
[frozen]
start = "build/lagoon_ddc/results/asap7/lagoon_ddc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9", "V8"]
