# ===========================================================================
# lagoon_ddc_1200.toml : sign-off of the top level at 1.2 GHz
# ===========================================================================

include = [
  "signoff/lagoon_ddc_1200.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc_1200.checks.toml",
]
design = "designs/lagoon_ddc_1200.json"
patience = 4

# The tile's views and GDS of the grade. Another set of the same views can
# be given with -D tile_views=FOLDER, and the routed top before its ECO
# with -D variant=base.
[vars]
tile_views = "build/ddc_tile_1200/abstract"
tile_gds = "build/ddc_tile_1200/results/asap7/ddc_tile/eco/6_final.gds"
variant = "eco"

[files]
synth = "build/lagoon_ddc_1200/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc_1200/results/asap7/lagoon_ddc/$variant/6_final.odb"
gds = "build/lagoon_ddc_1200/results/asap7/lagoon_ddc/$variant/6_final.gds"
