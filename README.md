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

![Routed tile](doc/tile_layout.png)

*The routed `ddc_tile` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (`make tile-layout-png`), run ddc_tile-03,
commit cd8f853. The top level is not routed yet, so it has no picture.*

**Status: not signed off.** The tile `ddc_tile` is signed off: a whole
`signoff run --record` gives SIGNOFF PASS (run ddc_tile-03). The top level is
placed, has its clock tree and was routed globally with no overflow; it
has no routed database, so its whole run has not been made, and the
design as a whole is not signed off. Every open item is in
`signoff/pending`. The RTL is frozen at commit dddb811.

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
| Top setup, SS | 0 | -2.6 ps at global route (estimate) | lagoon_ddc-04, 24b9e82 |
| Top hold | 0 | +15.0 ps at global route (estimate) | lagoon_ddc-04, 24b9e82 |
| Top global route overflow | 0 | 0 | lagoon_ddc-04, 24b9e82 |
| Top port registers against the mean arrival | 5% of the period or 30 ps | within the 44.5 ps window, both corners | lagoon_ddc-03, 24b9e82 |
| Top IR drop, DRC, LVS, whole sign-off | 2.2%, clean, PASS | not run: no routed top | |
| Flat timing across the hierarchy | 0 | hold -163.9 ps (estimate, top before balancing to the routed tile) | `make checks-flat-timing`, 24b9e82 |
| Tile size | 22,000 cells planned | 22,090 at synthesis, `TAPS` = 9 | ddc_tile-00, 4336b1b |
| Top size | 12,000 cells planned | about 18,700 at synthesis | lagoon_ddc-00, dc3672d |
| SLVT share | at most 32% per level | tile 14.8%, top 0% | `make checks-level-targets`, 24b9e82 |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.25 | ddc_tile-00, 4336b1b |
| Channels between tiles | plain, at most 10 um | 8.0 um | `make checks-level-targets`, 24b9e82 |
| Coverage | 90% of lines and branches | top 100% and 99.7%, tile 100% and 100% | `doc/verification.rst`, fa76c4a |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 29 and 18 | `doc/verification.rst`, fa76c4a |

## What is open

- Top level: detailed routing, GDS, the ECO stage and a whole sign-off
  run. Its flow reached global route on the placed tile's views and was
  restarted on the routed tile's views.
- Flat timing reads negative hold between spine registers and tile flops
  until the top's tree is balanced to the routed tile's insertion delay.
- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus Verilog 13 cannot read some of the RTL's SystemVerilog
  (unpacked array parameters, variable indices into packed arrays). That
  model is more pessimistic about unknowns than the source.
- Seven mutants survive because no input within the specification reaches
  them; `doc/verification.rst` gives each one's reason.
- The bank part write in the coefficient controller is coded over constant
  part selects, because the mutant check's netlist reader read the
  variable part select written out by Yosys as zero.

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
| `make signoff` | both levels from a clean checkout to GDS, then their sign-off runs and `make checks` |
| `make checks`, `make checks-selftest` | the project's own scripts, and each on its bad input |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make tile-eco`, `make top-place`, `make top-route` | a level through a stage, a database per stage in `build/` |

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
