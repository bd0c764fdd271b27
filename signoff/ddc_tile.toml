# ===========================================================================
# ddc_tile.toml : sign-off configuration of the tile partition
# ===========================================================================

include = [
  "signoff/ddc_tile.limits.toml",
  "signoff/ddc_tile.function.toml",
  "signoff/ddc_tile.impl.toml",
  "signoff/ddc_tile.checks.toml",
]
design = "designs/ddc_tile.json"
