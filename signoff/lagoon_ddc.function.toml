# ===========================================================================
# lagoon_ddc.function.toml : bench, coverage and mutant settings
# ===========================================================================
