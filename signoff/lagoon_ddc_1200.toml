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

# ---------------------------------------------------------------------------
# Scan inputs outside shift
# ---------------------------------------------------------------------------
# The SDC leaves the setup of scan_in[0] to [15] untimed outside shift, so
# sign-off takes them as asynchronous in func. They are static there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data, read only at SI pins while scan_en is high in shift; func holds scan_en low (make grade-scan-in-fanout checks every load on the layout)"
