# ===========================================================================
# lagoon_ddc_rec_stall.toml : sign-off of the REC_STALL metal-only ECO
# ===========================================================================

include = [
  "signoff/lagoon_ddc.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc.checks.toml",
]
design = "designs/lagoon_ddc_rec_stall.json"
patience = 4

# The patched sources come from make rec-stall-source, the resynthesized
# netlist from make rec-stall-synth and the layout from make rec-stall-eco.
# The tile keeps release 1.2's views and GDS.
[vars]
tile_views = "build/ddc_tile/abstract_spares"
tile_gds = "build/ddc_tile/results/asap7/ddc_tile/spares/6_final.gds"

[files]
synth = "build/rec_stall/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc/results/asap7/lagoon_ddc/rec_stall/6_final.odb"
gds = "build/lagoon_ddc/results/asap7/lagoon_ddc/rec_stall/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.2
# ---------------------------------------------------------------------------
# The start is release 1.2's signed-off top. The ECO changes only metal
# and vias on M1 to M7: spare cells are rewired, no cell is added, removed,
# moved or resized, and the power straps on M8 and M9 are kept. The netlist
# and logic comparisons are left out, because the ECO changes the function
# on purpose (the spares' new nets and the read data's bit 2), and
# clock_tree is left out, because a spare flop joins a leaf net of the
# compute clock.
[frozen]
start  = "build/lagoon_ddc/results/asap7/lagoon_ddc/spares/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M8", "M9", "V8"]
