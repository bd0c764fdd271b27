# ===========================================================================
# ddc_tile.impl.toml : files, modes, ports and crossings
# ===========================================================================
