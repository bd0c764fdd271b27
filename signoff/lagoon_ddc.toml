# ===========================================================================
# lagoon_ddc.toml : sign-off configuration of the top level
# ===========================================================================

include = [
  "signoff/lagoon_ddc.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc.checks.toml",
  "signoff/lagoon_ddc.impl.toml",
]
design = "designs/lagoon_ddc.json"
patience = 4
