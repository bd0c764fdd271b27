# ===========================================================================
# ddc_tile_lp.toml : sign-off of the tile, power and area recovery
# ===========================================================================

include = [
  "signoff/ddc_tile.limits.toml",
  "signoff/ddc_tile.function.toml",
  "signoff/ddc_tile_lp.checks.toml",
]
design = "designs/ddc_tile_lp.json"

# Release 1.3's sources with the recovery's patch come from make
# grade-source GRADE=lp, the layout from the recovery's flow (make GRADE=lp
# grade-tile-eco)
[files]
synth = "build/ddc_tile_lp/results/asap7/ddc_tile/base/1_2_yosys.v"
odb   = "build/ddc_tile_lp/results/asap7/ddc_tile/eco/6_final.odb"
gds   = "build/ddc_tile_lp/results/asap7/ddc_tile/eco/6_final.gds"
