# ===========================================================================
# ddc_tile.function.toml : bench, coverage and mutant settings
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM models
# ---------------------------------------------------------------------------
# The shipped fakeram_256x64 model ORs each write into the old word and
# fakeram7_64x256 ships none, so both use the project's plain models.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]
