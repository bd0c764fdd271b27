# ===========================================================================
# ddc_tile_1200.toml : sign-off of the tile at 1.2 GHz
# ===========================================================================

include = [
  "signoff/ddc_tile_1200.limits.toml",
  "signoff/ddc_tile.function.toml",
  "signoff/ddc_tile_1200.checks.toml",
]
design = "designs/ddc_tile_1200.json"

# Release 1.3's sources come from make grade-source, the layout from the
# grade's flow (make grade-tile-eco)
[files]
synth = "build/ddc_tile_1200/results/asap7/ddc_tile/base/1_2_yosys.v"
odb   = "build/ddc_tile_1200/results/asap7/ddc_tile/eco/6_final.odb"
gds   = "build/ddc_tile_1200/results/asap7/ddc_tile/eco/6_final.gds"
