# Lagoon-DDC

Lagoon-DDC is the die-to-database adaptive defect comparator of one sensor
quadrant of a mask inspection ASIC, in ASAP7 at a 1.125 GHz (889 ps)
compute clock. Eight identical tiles each filter a 512-column strip of the
reference image with an adaptive 3x3 kernel, subtract the result from the
measured image, adapt the kernel by delayed LMS and emit a 64-bit defect
record where the residual exceeds a multiple of the local noise. The top
level feeds the tiles from eight line buffers, swaps kernels with a
coefficient bank, merges the records into one FIFO and serves AHB-Lite
registers. The function is specified in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`.

![Routed top](doc/layout.png)

*The routed top `lagoon_ddc` (363.8 x 202.0 um) from its GDS: the eight
tiles in two rows (blue, north row mirrored), the ten SRAMs in the spine
(orange), the spine's rows (grey) and the top's M7 (red); the M8 and M9
mesh is left out. Made by `make top-layout-png TOP_LAYOUT_VARIANT=base`
from run lagoon_ddc-07, commit 7051d41.*

![Routed tile](doc/tile_layout.png)

*The routed `ddc_tile` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (`make tile-layout-png`), run ddc_tile-03,
commit cd8f853.*

**Status: not signed off.** The tile `ddc_tile` is signed off: a whole
`signoff run --record` gives SIGNOFF PASS (run ddc_tile-03). The top
level is routed to GDS with the tiles merged in, and has had whole
sign-off runs in both modes (run lagoon_ddc-07; the second, with
`--record`, gives SIGNOFF OPEN with 24 checks passed): every layout check
passes (placement, macros, grid, routing, DRC, LVS, IR drop, power,
corners, parasitics), as do the bench, coverage, mutants, goals, levels,
crossings and structure, but setup, hold, slew and the clock checks miss
on the routed database before its ECO, and equiv and rtl miss on the
tiles' rewired scan inputs and on registers that synthesis merged in the
record merge. The ECO stage repairs timing and slew on the flow's
extraction but its detailed routing stops (DRT-1231), so the recorded run
is of the routed top before the ECO. Every miss is in `signoff/pending`
with its figure. The RTL is frozen at commit dddb811.

## Targets and results

Each figure names the run (`runs/`) and the commit of the files it was
made from. Figures before detailed routing are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 8 pixels/cycle, 9.0 Gpixel/s | 8 pixels/cycle, 9.0 Gpixel/s | bench `test=workload`, fa76c4a |
| Pixel-to-record latency | at most 14 cycles, equal in all tiles | 13, and 14 for column 511; spread 0 | bench `test=workload`, fa76c4a |
| Tile setup, SS, 5% OCV, 27 ps | 0 | +27.6 ps (routed, SPEF) | ddc_tile-03, cd8f853 |
| Tile hold, FF, both modes | 0 | +9.9 ps | ddc_tile-03, cd8f853 |
| Tile setup at placement | no worse than -45 ps | +98.9 ps | ddc_tile-00, 4336b1b |
| Tile IR drop | 0.8% | 0.21% | ddc_tile-03, cd8f853 |
| Tile DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | ddc_tile-03, cd8f853 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded in `runs/signoff.csv` | ddc_tile-03, cd8f853 |
| Top setup, SS | 0 | -28.3 ps (routed, before the ECO; 28 endpoints in the record merge) | lagoon_ddc-07, 7051d41 |
| Top hold, all corners | 0 | -25.3 ps at FF (rec_ready into rec_valid), -2.8 ps at SS | lagoon_ddc-07, 7051d41 |
| Top slew | 320 ps (Liberty) | 45 pins over at SS, worst 729 ps | lagoon_ddc-07, 7051d41 |
| Top port registers against the mean arrival | 5% of the period (44.45 ps) | 52.0 ps, 9 of 253 (record FIFO) | lagoon_ddc-07, 7051d41 |
| Top clock slew, TT | 60 ps | 117.2 ps, 99 of 5,535 pins | lagoon_ddc-07, 7051d41 |
| Top IR drop | 2.2% | 1.72% (VDD), 1.59% (VSS) | lagoon_ddc-07, 7051d41 |
| Top DRC, LVS, routing | clean | pass (DRC on 156 of 777 windows), 0 router violations | lagoon_ddc-07, 7051d41 |
| Top power, workload at TT | none set | 93.4 mW (SRAMs 79.2 mW) | lagoon_ddc-07, 7051d41 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 passed; equiv, rtl, slack, clocks, electrical open (`signoff/pending`); recorded in `runs/signoff.csv` | lagoon_ddc-07 (base variant), 7051d41 |
| Flat timing across the hierarchy | 0 | setup -42.4 ps at SS (into tile 7), hold -25.3 ps at FF; 1,844 drivers without parasitics | `make checks-flat-timing` on run lagoon_ddc-07 (base), 7051d41 |
| Tile size | 22,000 cells planned | 22,090 at synthesis, `TAPS` = 9 | ddc_tile-00, 4336b1b |
| Top size | 12,000 cells planned, at most 24,000 | 20,180 at synthesis | lagoon_ddc-07, 7051d41 |
| SLVT share | at most 32% per level | tile 15.6% (routed, after ECO), top 0% (routed) | `make checks-level-targets`, 7051d41 |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.25 | ddc_tile-00, 4336b1b |
| Channels between tiles | plain, at most 10 um | 8.02 um, north row MX | `make checks-level-targets`, 7051d41 |
| Coverage | 90% of lines and branches | top 100% and 99.7%, tile 100% and 100% | `doc/verification.rst`, fa76c4a |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 29 and 18 | `doc/verification.rst`, fa76c4a |

## What is open

- Top timing on the routed database: setup -28.3 ps and hold -25.3 ps
  before the ECO, and 45 pins over the slew limit. The ECO stage's repair
  meets setup, hold and slew on the flow's own extraction (run
  lagoon_ddc-07), but its detailed routing stopped three times with
  DRT-1231 (no access point on the SE pin of one untouched flop whose
  neighbours the ECO leaves as they were), so the recorded whole run is of
  the routed top before its ECO (the base variant, which
  `signoff/lagoon_ddc.impl.toml` and `make signoff` now read), and
  `make top-eco` stops at that point. The next step is to unroute that
  pin's own net, which the ECO does not touch, before detailed routing.
- Top clock tree: the record FIFO's port registers lie 50 to 52 ps from
  the mean arrival (limit 44.45 ps), and 99 clock pins see more than
  60 ps of slew at TT. Both come from leaf nets that the trimming left
  long: one leaf runs 80 um from line buffer 3 to the record FIFO. The
  fix is to split those leaves after the tree, which needs one more
  routing pass.
- Tile 5's clock pin arrives 90 ps (WC) and 75 ps (BC) after the mean
  arrival of the top's registers on the routed database, against -16 to
  +14 ps for the other tiles (`make top-clock-report`, run
  lagoon_ddc-07). Sign-off's clocks check counts the top's own registers
  only, so this shows in the project's clock report and flat timing.
- equiv and rtl compare the tiles' scan inputs, which the top's scan
  stitching rewires (each compute chain is a top-level segment followed
  by a tile chain), and `[[inserted]]` names top-level ports only. This is
  a limit of the sign-off command ('tool:' rows); the scan shift
  simulation stands in and passes all 17 chains of the routed top.
- rtl: 7 registers' next states differ from the RTL and 35 RTL registers
  have no partner, all bits 61 to 63 (the source tile) of the record
  merge's queues and outputs, which synthesis turns into constants or
  merges with other registers. Not yet diagnosed further; an RTL change
  here would need the top made again.
- Flat timing of the routed top before its ECO with the routed tile:
  setup -42.4 ps at SS, 14 ps worse than the top alone, on a line buffer
  path into tile 7; hold equals the top alone's (-2.8 ps at SS, -25.3 ps
  at FF), so the tile's views hide no hold miss at its boundary. Up to
  1,844 drivers had no parasitics in the SPEF read, so part of the
  figure is an estimate.
- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus Verilog 13 cannot read some of the RTL's SystemVerilog
  (unpacked array parameters, variable indices into packed arrays). That
  model is more pessimistic about unknowns than the source.
- Seven mutants survive because no input within the specification reaches
  them; `doc/verification.rst` gives each one's reason.
- The bank part write in the coefficient controller is coded over constant
  part selects, because the mutant check's netlist reader read the
  variable part select written out by Yosys as zero.
- Detailed routing of the top takes about two hours on eight threads, and
  the ECO's routing pass again most of an hour.

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (for the README
picture only) and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, function sign-off of both levels (lock, design, bench, coverage, mutants), the tile's flow through global placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS (the tile through its ECO, the top through its final stage), then their sign-off runs and `make checks`; about six hours on eight threads, not yet run end to end from a clean checkout |
| `make checks`, `make checks-selftest` | the project's own scripts, and each on its bad input |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make tile-eco`, `make top-place`, `make top-route`, `make top-final`, `make top-eco` | a level through a stage, a database per stage in `build/` (`top-eco` stops in detailed routing, see above) |
| `make top-clock-report`, `make top-layout-png` | the top's clock report (skew, insertion, port registers, tiles and SRAMs against the mean arrival) and its picture, on a chosen stage and variant |

`build/` is a link to a folder outside the checkout, made by hand. Stages
are made again when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, `lib/` (wrappers), `ddc_pkg.sv` |
| `sim/models/` | plain simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (marked as generated) and bad inputs of the project's checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS configuration and Tcl hooks of each level, and the project's checks |
| `scripts/` | the project's own check scripts and the CI step runner |
| `signoff/` | sign-off configuration and `pending`; `*.limits.toml` are the specification's locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the runs table and run records |
