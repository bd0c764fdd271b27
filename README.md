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
from run lagoon_ddc-08, commit 20b57c4.*

![Routed tile](doc/tile_layout.png)

*The routed `ddc_tile` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (`make tile-layout-png`), run ddc_tile-03,
commit cd8f853.*

**Status: not signed off.** The tile `ddc_tile` is signed off: a whole
`signoff run --record` gives SIGNOFF PASS on its database of run
ddc_tile-03, run again at commit 20b57c4 because the RTL list changed. The top
level was made again from synthesis with its own clock trunk, chains that
enter their tile first and a record merge that stores no constant bit (run
lagoon_ddc-08). Its whole sign-off run on the routed database before the
ECO, with `--record`, passes every check but `slack` and `electrical`,
which are open in `signoff/pending` (setup -27.8 ps at SS on 5 endpoints,
one pin at 323.6 ps against 320), and `levels`, which failed on the tile's
run made stale by the RTL change and passes since the tile's run was made
again (`--only levels`). `equiv`, `rtl` and `clocks`, open in run 07, now
pass. The ECO stage repairs both misses on the flow's extraction (+0.3 ps,
no slew violation), but its detailed routing stops with DRT-1231 on pins
of nets that it did not touch, so sign-off and `make signoff` read the
routed top before its ECO. Flat timing still misses (see below). The RTL
is frozen at commit dddb811, with one later change listed in the
specification.

## Targets and results

Each figure names the run (`runs/`) and the commit of the files it was
made from. Figures before detailed routing are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 8 pixels/cycle, 9.0 Gpixel/s | 8 pixels/cycle, 9.0 Gpixel/s | bench `test=workload`, lagoon_ddc-08, 20b57c4 |
| Pixel-to-record latency | at most 14 cycles, equal in all tiles | 13, and 14 for column 511; spread 0 | bench `test=workload`, lagoon_ddc-08, 20b57c4 |
| Tile setup, SS, 5% OCV, 27 ps | 0 | +27.6 ps (routed, SPEF) | ddc_tile-03, cd8f853; signed off again at 20b57c4 |
| Tile hold, FF, both modes | 0 | +9.9 ps | ddc_tile-03, cd8f853 |
| Tile setup at placement | no worse than -45 ps | +98.9 ps | ddc_tile-00, 4336b1b |
| Tile IR drop | 0.8% | 0.21% | ddc_tile-03, cd8f853 |
| Tile DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | ddc_tile-03, cd8f853 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded in `runs/signoff.csv` | ddc_tile-03 database, run at 20b57c4 |
| Top setup, SS / TT / FF | 0 | -27.8 / +134.2 / +200.6 ps (routed, before the ECO; 5 endpoints in the record merge, TNS -82.4 ps) | lagoon_ddc-08 (base), 20b57c4 |
| Top hold, SS / TT / FF | 0 | +35.6 / +19.0 / +7.2 ps | lagoon_ddc-08 (base), 20b57c4 |
| Top slew | 320 ps (Liberty) | 1 pin over at SS, 323.6 ps | lagoon_ddc-08 (base), 20b57c4 |
| Top clock latency, skew | none set | mean arrival 493.0 ps at SS (602.8 ps in run 07), skew 44.0 ps | lagoon_ddc-08 (base), 20b57c4 |
| Top port registers against the mean arrival | 5% of the period (44.45 ps) | 22.0 ps | lagoon_ddc-08 (base), 20b57c4 |
| Top clock slew, TT | 60 ps | 39.5 ps | lagoon_ddc-08 (base), 20b57c4 |
| Top IR drop | 2.2% | 1.64% (VDD) | lagoon_ddc-08 (base), 20b57c4 |
| Top DRC, LVS, routing | clean | pass, 0 router violations | lagoon_ddc-08 (base), 20b57c4 |
| Top power, workload at TT | none set | 90.8 mW (SRAMs 79.2 mW) | lagoon_ddc-08 (base), 20b57c4 |
| Top outline | at most 73,500 um2 | 363.8 x 202.0 um, 73,473 um2 | lagoon_ddc-08, 20b57c4 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; slack and electrical open (`signoff/pending`); levels failed on the tile's stale run, since passed again; recorded in `runs/signoff.csv` | lagoon_ddc-08 (base), 20b57c4 |
| Flat timing across the hierarchy | 0 | setup -28.5 ps at SS (the record merge, as the top alone reads -27.8 ps), hold +7.2 ps at FF; worst tile crossing -14.5 ps at SS into `u_tile_0/scan_in[1]`, where the tile's view is 73.1 ps optimistic; every loaded driver annotated | `make checks-flat-timing` on lagoon_ddc-08 (base), 20b57c4 |
| Scan shift simulation | every chain shifts | 17 chains of 103 to 1,527 flops pass | `make checks-scan-sim` on lagoon_ddc-08 (base), 20b57c4 |
| Four-state reset simulation | no unknown control output | 36 outputs known over 391 samples | `make checks-xprop-sim`, 20b57c4 |
| Tile size | 22,000 cells planned | 22,090 at synthesis, `TAPS` = 9 | ddc_tile-00, 4336b1b |
| Top size | 12,000 cells planned, at most 24,000 | 20,252 at synthesis, by unit in the specification's section 13.1 | lagoon_ddc-08, 20b57c4 |
| SLVT share | at most 32% per level | tile 15.6%, top 0% (routed) | `make checks-level-targets`, 20b57c4 |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.247 | `make checks-level-targets`, 20b57c4 |
| Channels between tiles | plain, at most 10 um | 8.02 um, north row MX | `make checks-level-targets`, 20b57c4 |
| Coverage | 90% of lines and branches | top 100% and 99.7%, tile 100% and 100% | lagoon_ddc-08, 20b57c4 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 29 and 18 | lagoon_ddc-08, 20b57c4 |

## What is open

- The ECO of run lagoon_ddc-08: its repair clears the 5 setup endpoints
  and the one slew pin on the flow's extraction, but its detailed routing
  stops with DRT-1231 (a pin without an access point) on pins of nets
  that it did not touch. The stage now unroutes the named pin's net and
  routes again: its first attempt stopped on the SE pin of a record merge
  flop, the second got past it and through two iterations (1,150 and 817
  violations, about 20 minutes each) and stopped on the SI pin of a line
  buffer flop, and a third attempt was stopped unfinished.
  Unrouting one net at a time does not converge in the time a run has;
  the next attempt is to reroute every signal net from the kept guides.
  Sign-off, `make signoff` and the hand-off views read the base variant.
- Flat timing of the routed top (base) with the routed tile: setup
  -28.5 ps at SS on the record merge, the top's own miss; the worst tile
  crossing, -14.5 ps at SS from the `scan_in[1]` port into
  `u_tile_0/scan_in[1]`, which the top alone reads +58.6 ps. The tile's
  timing views are optimistic at its inputs because `write_timing_model`
  characterises the checks at an ideal input slew and leaves out the SDC's
  derates (traced at `u_tile_7`: 28.0 and 14.2 ps). Views written at
  90 ps of input slew with derated margins agreed with flat timing within
  0.9 ps in a trial; they change the top's clock tree inputs, so they
  wait for the next build of the top.
- Hold at the pixel input registers is not shown to be met by the tree
  alone. After the clock tree, with the placement estimate, the stream
  feeder's gated tree ran 16.9 ps after the mean at BC, and hold repair put
  delay cells on the pixel input paths (up to eight on `pix_ref[78]`). On
  the routed top those registers lie 13.8 to 19.0 ps before the mean, but
  the delay cells stay (run lagoon_ddc-08 record).
- `make signoff` from a clean checkout (about six hours) has not been run
  end to end; the recorded runs come from stage-by-stage builds of the
  same committed flow.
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

## Release

Release 1.0 is not made: `signoff run --release` needs nothing open at
either level, and the top has `slack` and `electrical` open.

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
