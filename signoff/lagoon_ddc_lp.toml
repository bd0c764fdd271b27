# ===========================================================================
# lagoon_ddc_lp.toml : sign-off of the top level, power and area recovery
# ===========================================================================

include = [
  "signoff/lagoon_ddc.limits.toml",
  "signoff/lagoon_ddc.function.toml",
  "signoff/lagoon_ddc_lp.checks.toml",
]
design = "designs/lagoon_ddc_lp.json"
patience = 4

# The recovered tile's views and GDS. Another set of the same views can be
# given with -D tile_views=FOLDER, and the routed top before its ECO with
# -D variant=base.
[vars]
tile_views = "build/ddc_tile_lp/abstract"
tile_gds = "build/ddc_tile_lp/results/asap7/ddc_tile/eco/6_final.gds"
variant = "eco"

[files]
synth = "build/lagoon_ddc_lp/results/asap7/lagoon_ddc/base/1_2_yosys.v"
odb = "build/lagoon_ddc_lp/results/asap7/lagoon_ddc/$variant/6_final.odb"
gds = "build/lagoon_ddc_lp/results/asap7/lagoon_ddc/$variant/6_final.gds"
