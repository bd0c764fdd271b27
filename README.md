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
mesh is left out. Made by `make top-layout-png` from the ECO variant of
run lagoon_ddc-08, commit 2c03bd5.*

![Routed tile](doc/tile_layout.png)

*The routed `ddc_tile` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (`make tile-layout-png`), run ddc_tile-03,
commit cd8f853.*

**Status: both levels signed off, flat timing open.** A whole
`signoff run --record` gives SIGNOFF PASS for the tile `ddc_tile` (its
database of run ddc_tile-03, run again at commit 20b57c4 because the RTL
list changed) and SIGNOFF PASS for the top `lagoon_ddc` (the ECO variant
of run lagoon_ddc-08, at commit 2c03bd5): 29 checks passed, nothing open.
The top was made again from synthesis with its own clock trunk, scan
chains that enter their tile first and a record merge that stores no
constant bit; its routed database missed setup by 27.8 ps on 5 endpoints
and one slew limit by 3.6 ps, and the ECO closed both with 26
threshold-voltage swaps that keep the routing. The project's scan shift
simulation, four-state reset simulation and level targets pass on the
same databases; flat timing across the hierarchy misses by 14.5 ps on one
tile crossing, which the tile's timing views of run ddc_tile-03 do not
show (see below, and `signoff/pending`). The view script was rewritten at
commit 802ff39 so that a view is at most 5 ps optimistic at any tile
crossing whose slew is within its limits (run ddc_tile-04, a trial on the
existing databases); the top has not yet been built on those views, and
the clean `make signoff` on which release 1.0 is to rest has not run end
to end. The RTL is frozen at commit dddb811, with one later
change listed in the specification.

## Targets and results

Each figure names the run (`runs/`) and the commit of the files it was
made from. Figures before detailed routing are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 8 pixels/cycle, 9.0 Gpixel/s | 8 pixels/cycle, 9.0 Gpixel/s | bench `test=workload`, lagoon_ddc-08, 2c03bd5 |
| Pixel-to-record latency | at most 14 cycles, equal in all tiles | 13, and 14 for column 511; spread 0 | bench `test=workload`, lagoon_ddc-08, 2c03bd5 |
| Tile setup, SS, 5% OCV, 27 ps | 0 | +27.6 ps (routed, SPEF) | ddc_tile-03, cd8f853 |
| Tile hold, FF, both modes | 0 | +9.9 ps | ddc_tile-03, cd8f853 |
| Tile setup at placement | no worse than -45 ps | +98.9 ps | ddc_tile-00, 4336b1b |
| Tile IR drop | 0.8% | 0.21% | ddc_tile-03, cd8f853 |
| Tile DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | ddc_tile-03, cd8f853 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded in `runs/signoff.csv` | database of ddc_tile-03, run at 20b57c4 |
| Top setup, SS / TT / FF | 0 | +9.7 / +141.6 / +205.1 ps | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top hold, SS / TT / FF | 0 | +35.6 / +19.0 / +7.2 ps | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top slew and capacitance | Liberty limits (320 ps) | no pin over | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top clock latency, skew | none set | mean arrival 493.0 ps at SS (602.8 ps in run 07), skew 44.0 ps | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top port registers against the mean arrival | 5% of the period (44.45 ps) | 22.0 ps | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top clock slew, TT | 60 ps | 39.5 ps | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top IR drop | 2.2% | 1.64% (VDD) | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top DRC, LVS, routing | clean | pass (DRC in 1,661 s), 0 router violations | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top power, workload at TT | none set | 90.8 mW (SRAMs and tiles 79.2 mW) | lagoon_ddc-08 (ECO), 2c03bd5 |
| Top outline | at most 73,500 um2 | 363.8 x 202.0 um, 73,473 um2 | lagoon_ddc-08, 2c03bd5 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed, recorded in `runs/signoff.csv` | lagoon_ddc-08 (ECO), 2c03bd5 |
| Tile views against flat timing | at most 5 ps optimistic at any crossing (specification, section 12) | old views: 2,299 of 3,792 crossing checks over at SS, worst 121.3 ps; new views on the same top: none over where the slew is within their limits (worst 3.9 ps SS, 0.8 ps FF), 651 SS and 385 FF over those limits | ddc_tile-04 on lagoon_ddc-08 (ECO), 802ff39 |
| Flat timing across the hierarchy | 0 | setup -14.5 ps at SS into `u_tile_0/scan_in[1]` (the top alone reads +58.6 ps there, +9.7 ps worst), hold +7.2 ps at FF; every loaded driver annotated | `make checks-flat-timing` on lagoon_ddc-08 (ECO), 2c03bd5 |
| Scan shift simulation | every chain shifts | 17 chains of 103 to 1,527 flops pass | `make checks-scan-sim` on lagoon_ddc-08, 2c03bd5 |
| Four-state reset simulation | no unknown control output | 36 outputs known over 391 samples | `make checks-xprop-sim`, 20b57c4 |
| Tile size | 22,000 cells planned | 22,090 at synthesis, `TAPS` = 9 | ddc_tile-00, 4336b1b |
| Top size | 12,000 cells planned, at most 24,000 | 20,252 at synthesis, by unit in the specification's section 13.1 | lagoon_ddc-08, 2c03bd5 |
| SLVT share | at most 32% per level | tile 15.6%, top 0% (routed) | `make checks-level-targets`, 2c03bd5 |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.247 | `make checks-level-targets`, 2c03bd5 |
| Channels between tiles | plain, at most 10 um | 8.02 um, north row MX | `make checks-level-targets`, 2c03bd5 |
| Coverage | 90% of lines and branches | top 100% and 99.7%, tile 100% and 100% | lagoon_ddc-08, 2c03bd5 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 29 and 18 | lagoon_ddc-08, 2c03bd5 |

## What is open

- Flat timing of the routed top after its ECO with the routed tile fails
  on one crossing: -14.5 ps at SS from the `scan_in[1]` port into
  `u_tile_0/scan_in[1]`, which the top alone reads +58.6 ps. With the tile
  chain first, that scan input runs from its east-edge port across the
  die straight into the tile, and the tile's timing views are optimistic
  at their inputs, because `write_timing_model` characterises the checks
  at an ideal input slew and leaves out the SDC's derates. The view script
  of commit 802ff39 adds the derates, an input slew limit, an earlier
  output arc and 5 ps of setup margin, and `make checks-flat-timing` now
  fails wherever a view is more than 5 ps optimistic at any crossing
  (run ddc_tile-04). On the top of run 08, built on the old views, 651
  crossing checks at SS exceed the new views' slew limit; the top must be
  built again from its floorplan on the new views. Listed in
  `signoff/pending`.
- The ECO's routing pass, which a miss that needs new cells still takes,
  stops with DRT-1231 (a pin without an access point) on pins of nets that
  it did not touch. Unrouting the named pin's net and routing again gets
  past each pin but moves the stop to another scan pin (SE, then SI, run
  lagoon_ddc-08). Run 08 needed only threshold-voltage swaps, which keep
  the routing.
- Hold at the pixel input registers is not shown to be met by the tree
  alone. After the clock tree, with the placement estimate, the stream
  feeder's gated tree ran 16.9 ps after the mean at BC, and hold repair put
  delay cells on the pixel input paths (up to eight on `pix_ref[78]`). On
  the routed top those registers lie 13.8 to 19.0 ps before the mean, but
  the delay cells stay (run lagoon_ddc-08 record). On that routed top,
  115 of the 178 port paths with delay cells need them at FF (a pixel
  path's slack of about +50 ps would be about -29 ps without) and 63
  would meet hold without them (run ddc_tile-04, `make top-port-hold`).
- `make signoff` from a clean checkout has not been run end to end; the
  recorded runs come from stage-by-stage builds of the same committed
  flow. It now runs independent steps side by side (tile flow beside the
  top's synthesis, the tile's sign-off beside the top's flow, the top's
  checks beside its sign-off) and writes each step's time and peak memory
  to `build/steps/steps.txt`; the serial path (tile flow, views, top flow,
  top sign-off, flat timing) is about five and a half hours by the stage
  times of the recorded runs. A first attempt stopped
  in the tile's floorplan because the flow's own Makefile is not safe in
  parallel; each step's make, and every call of the flow's Makefile, now
  runs one job at a time (commits e0a3d89 and 50d1dce).
- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus Verilog 13 cannot read some of the RTL's SystemVerilog
  (unpacked array parameters, variable indices into packed arrays). That
  model is more pessimistic about unknowns than the source.
- Seven mutants survive because no input within the specification reaches
  them; `doc/verification.rst` gives each one's reason.
- The bank part write in the coefficient controller is coded over constant
  part selects, because the mutant check's netlist reader read the
  variable part select written out by Yosys as zero.
- Detailed routing of the top takes about two hours on eight threads.

## Release

Release 1.0 is not made. Both levels give SIGNOFF PASS, but the release
is to rest on one clean `make signoff`, which has not been run end to
end, and the project's flat timing still misses: on one crossing by
14.5 ps with the old views, and against the 5 ps bound at the crossings
whose slew exceeds the new views' limits until the top is built on them.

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
| `make signoff` | both levels from a clean checkout to GDS (the tile and the top each through its ECO), then their sign-off runs and `make checks`; about six hours on eight threads, not yet run end to end from a clean checkout |
| `make checks`, `make checks-selftest` | the project's own scripts (scan shift simulation, four-state reset simulation, flat timing, level targets), and each on its bad input |
| `make tile-analysis`, `make tile-analysis-selftest` | the signed-off tile's cloning record and coefficient-loop stage slack, written into `doc/tile_timing.rst` |
| `make handoff` | every hand-off view of both levels into `build/handoff/` from the databases that sign-off reads (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make tile-eco`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco` | a level through a stage, a database per stage in `build/` |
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
