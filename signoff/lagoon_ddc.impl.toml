# ===========================================================================
# lagoon_ddc.impl.toml : databases and netlists of release 1.0
# ===========================================================================

# Tile abstract from make tile-abstract. Another set of the same views can
# be given with -D tile_views=FOLDER, and the routed top before its ECO
# with -D variant=base.
[vars]
tile_views = "build/ddc_tile/abstract"
tile_gds = "build/ddc_tile/results/asap7/ddc_tile/eco/6_final.gds"
variant = "eco"

[files]
synth = "build/lagoon_ddc/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc/results/asap7/lagoon_ddc/$variant/6_final.odb"
gds = "build/lagoon_ddc/results/asap7/lagoon_ddc/$variant/6_final.gds"
