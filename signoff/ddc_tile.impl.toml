# ===========================================================================
# ddc_tile.impl.toml : databases and netlist of release 1.0
# ===========================================================================

# The final database and GDS are the ECO variant's, which the routed tile
# passes through even when nothing is left to repair
[files]
synth = "build/ddc_tile/results/asap7/ddc_tile/base/1_2_yosys.v"
odb   = "build/ddc_tile/results/asap7/ddc_tile/eco/6_final.odb"
gds   = "build/ddc_tile/results/asap7/ddc_tile/eco/6_final.gds"
