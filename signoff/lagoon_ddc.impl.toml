# ===========================================================================
# lagoon_ddc.impl.toml : files, modes, ports and crossings
# ===========================================================================
