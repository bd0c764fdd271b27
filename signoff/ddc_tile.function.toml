# ===========================================================================
# ddc_tile.function.toml : bench, coverage and mutant settings
# ===========================================================================
