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
mesh is left out. Made by `scripts/layout_png.py` (the script of `make
top-layout-png`) from the ECO variant of the clean build of run
lagoon_ddc-10, commit b93e21f, which gave SIGNOFF PASS at both levels.*

![Routed tile](doc/tile_layout.png)

*The routed `ddc_tile` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (`make tile-layout-png`), run ddc_tile-03,
commit cd8f853; the clean build of run lagoon_ddc-10 made the same tile
(every sign-off figure equal).*

## Targets and results

Unless a row names another run, each figure comes from the clean build of
run lagoon_ddc-10: `make signoff` from a fresh checkout of commit b93e21f
into an empty build folder (record `runs/lagoon_ddc-10-release-build.rst`).
The release build of commit 57287bb, which changes only the flat timing
check, made the same databases and every sign-off figure again; its flat
timing row is marked. Figures before detailed routing are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 8 pixels/cycle, 9.0 Gpixel/s | 8 pixels/cycle, 9.0 Gpixel/s | bench `test=workload`, lagoon_ddc-10, b93e21f |
| Pixel-to-record latency | at most 14 cycles, equal in all tiles | 13, and 14 for column 511; spread 0 | bench `test=workload`, lagoon_ddc-10, b93e21f |
| Tile setup, SS, 5% OCV, 27 ps | 0 | +27.6 ps (routed, SPEF) | lagoon_ddc-10, b93e21f (equal to ddc_tile-03) |
| Tile hold, FF, both modes | 0 | +9.9 ps | lagoon_ddc-10, b93e21f |
| Tile setup at placement | no worse than -45 ps | +98.9 ps | ddc_tile-00, 4336b1b |
| Tile IR drop | 0.8% | 0.21% (VSS) | lagoon_ddc-10, b93e21f |
| Tile DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | lagoon_ddc-10, b93e21f |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed; `runs/signoff.csv` unchanged by `--record` | lagoon_ddc-10, b93e21f |
| Top setup, SS / TT / FF | 0 | +1.5 / +121.2 / +180.7 ps | lagoon_ddc-10 (ECO), b93e21f |
| Top hold, SS / TT / FF | 0 | +26.7 / +16.9 / +6.7 ps | lagoon_ddc-10 (ECO), b93e21f |
| Top slew and capacitance | Liberty limits, the tile views' 90 ps (SS) and 60 ps (FF) at tile inputs | no pin over; worst 74.9 ps at SS into `u_tile_5/coef_ld_data[46]` | lagoon_ddc-10 (ECO), b93e21f |
| Top clock latency, skew | none set | mean arrival 498.6 ps at SS, skew 45.5 ps | `make top-clock-report`, lagoon_ddc-10, b93e21f |
| Top port registers against the mean arrival | 5% of the period (44.45 ps) | 30.9 ps | lagoon_ddc-10 (ECO), b93e21f |
| Top clock slew, TT | 60 ps | 52.8 ps | lagoon_ddc-10 (ECO), b93e21f |
| Top IR drop | 2.2% | 1.55% (VSS), 1.42% (VDD) | lagoon_ddc-10 (ECO), b93e21f |
| Top DRC, LVS, routing | clean | pass (DRC in 820 s, 156 of 777 windows), 0 router violations | lagoon_ddc-10 (ECO), b93e21f |
| Top power, workload at TT | none set | 90.8 mW | lagoon_ddc-10 (ECO), b93e21f |
| Top outline | at most 73,500 um2 | 363.8 x 202.0 um, 73,473 um2 | lagoon_ddc-10, b93e21f |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed, recorded in `runs/signoff.csv` | lagoon_ddc-10 (ECO), b93e21f |
| Flat timing across the hierarchy | 0 | setup +2.2 ps at SS, hold +9.0 ps at FF, both modes; every loaded driver annotated | `make checks-flat-timing`, lagoon_ddc-10, b93e21f |
| Tile views against flat timing | at most 5 ps optimistic at any crossing (specification, section 12) | **missed by the check of that build**: 2 of 15,168 crossing checks over, 6.9 ps at SS out of `u_tile_2/det_valid` by pin slack; by path the view is 5.4 ps pessimistic there (below). The corrected check of commit 57287bb on the same databases: every view within 3.0 ps, by hand and again in the clean release build of 57287bb, which passes. Every tile input within the views' slew limit (worst 75.5 ps SS, 50.2 ps FF) | `make checks-flat-timing`, lagoon_ddc-10, b93e21f and 57287bb |
| Scan shift simulation | every chain shifts | 17 chains of 103 to 1,527 flops pass, and both of the tile | lagoon_ddc-10, b93e21f |
| Four-state reset simulation | no unknown control output | 36 outputs known over 391 samples | lagoon_ddc-10, b93e21f |
| Tile size | 22,000 cells planned | 22,090 at synthesis, `TAPS` = 9 | lagoon_ddc-10, b93e21f |
| Top size | 12,000 cells planned, at most 24,000 | 20,252 at synthesis, by unit in the specification's section 13.1 | lagoon_ddc-10, b93e21f |
| SLVT share | at most 32% per level | tile 15.6%, top 0% (routed) | `make checks-level-targets`, lagoon_ddc-10, b93e21f |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.247 | `make checks-level-targets`, lagoon_ddc-10, b93e21f |
| Channels between tiles | plain, at most 10 um | 8.02 um, north row MX | `make checks-level-targets`, lagoon_ddc-10, b93e21f |
| Coverage | 90% of lines and branches | top 100% and 99.7%, tile 100% and 100% | lagoon_ddc-10, b93e21f |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 29 and 18 | lagoon_ddc-10, b93e21f |

## State

**Release 1.0 is made (commit 9915e18, below): both levels are signed
off, and every one of the project's checks passes, on the clean build of
commit 57287bb (run lagoon_ddc-10), and `signoff run --release` passes on
both levels.** `make
signoff` from a fresh checkout into an empty build folder built both
levels to GDS in 2 h 00 min on the serial path and gave SIGNOFF PASS for
the tile `ddc_tile` (every figure of run ddc_tile-03) and for the top
`lagoon_ddc` (setup +1.5 ps, hold +6.7 ps, IR drop 1.55%), and flat
timing passes: setup +2.2 ps, hold +9.0 ps, every tile view within
3.0 ps of flat timing at 15,168 crossing checks. The figures in the table
above are those of the build at commit b93e21f, which made the same
databases (every sign-off figure equal) and whose flat timing check, with
the old measure, read one crossing 6.9 ps over the bound (below).
`signoff/pending` is empty. The RTL is frozen at commit dddb811, with one
later change listed in the specification.

**Release 1.1** adds the register `REC_HIGH` as an ECO on release 1.0's
top (section Release 1.1 below). Its clean run (run lagoon_ddc-11) gave SIGNOFF PASS for
`lagoon_ddc_rec_high` with `frozen` passing (setup +0.2 ps, hold
+6.7 ps), and every one of the project's checks passes on the ECO's top:
scan shift simulation, level targets, clock report and flat timing
(setup +8.8 ps, hold +8.9 ps). The same build's `make signoff` gave
release 1.0's figures again.
`signoff run --release` then passed on the ECO configuration: release
1.1 is commit 87acf81. Its rebuild from an empty build folder in run
lagoon_ddc-12 gave every figure again, once a path to an old machine's
folder in the difference tool was fixed (section Release 1.1).

**Release 1.2** adds groups of spare cells to both levels as ECOs on the
released databases (section Release 1.2 below). Both configurations give
SIGNOFF PASS with `frozen` passing and `signoff run --release` passes on
both: the tile with spares holds release 1.0's timing (setup +27.7 ps,
hold +9.9 ps), the top with spares setup +2.4 ps and hold +6.7 ps. Every
one of the project's checks passes on both levels. The router moved the
wires of 50 nets in the tile and 60 at the top for the tie nets, where
the aim was to route the tie nets alone (What is open). Release 1.2 is commit
29c5185.

## What is open

- Release 1.2's spare ECOs route their tie nets on the release databases,
  and the router moved the wires of other nets that lay in the way: 50
  nets of the tile and 60 of the top (`make spares-rerouted`, run
  lagoon_ddc-12), among them one clock net on each level, which was
  rerouted while its non-default rule was set aside and keeps only the
  kit's spacing. The plan was to route the tie nets alone. Placing runs
  only under free M2 tracks cut the router's first-pass violations in the
  tile from 297 to 24 but scattered the groups up to 41 um from their
  points, and routing in a copy with every other net fixed left 25
  violations and crashed the session (run record, section 2). Sign-off's
  timing, `drc` and `frozen` judge the result, and both levels keep at
  least their start's setup and hold.
- In the tile, some spare groups spread over up to 30 um, where no free
  M2 track lay near their grid point. Reach is measured to each group's
  box and passes (worst 16.7 um in the tile, 18.9 um at the top).
- A single `make signoff-spares` from an empty build folder was not run.
  Release 1.2's databases come from `make signoff-spares-steps` on the
  rebuild of releases 1.0 and 1.1 (run lagoon_ddc-12), in the same folder
  at later commits, and two of its check steps were run again by hand
  after a fix (scan simulation and the clock-rule spacing count).
- The same-edge `REC_HIGH` check takes the compute edge at which a read
  takes its data from release 1.0's crossing, which the interface
  description does not give; a read of the value after the update would
  look the same as a crossing one edge slower.
- Release 1.0's clock wires lie closer than their non-default rules'
  spacing at 873 shapes against the M1 and M2 rails and 160 against other
  nets' wires, every one within the kit's own spacing (run lagoon_ddc-11,
  `scripts/probes/ndr_spacing.py`). The rail cases lie within three
  tracks of a pin of their own net, where the detailed router tapers a
  rule net and skips the rule's spacing; it keeps that mark only in its
  session, so a new session reads 552 markers there. That cause is
  inferred from the router's behaviour and the geometry, not read from
  the main route's session. Ten of the 160 are wires of release 1.0's ECO.
- The REC_HIGH ECO routes with those rules set aside, as release 1.0's
  ECO does, and its new wires come closer than a clock rule's spacing at
  121 shapes, none closer than the kit's spacing. A trial with a
  temporary rule on the ECO's own nets left 135 markers and was not
  taken.
- The ECO's difference tool finds changed functions by simulation. A
  change behind a rare decode is found only through the hand-written
  pattern blocks of `eco/rec_high/focus.json`, and the read mux is
  patched by the hand-written `eco/rec_high/rectify.v`; sign-off's
  formal `equiv` and `rtl` checks stand behind both.
- A mutant that leaves the SRAM read in flight out of the FIFO's
  occupancy survives the testbench: the occupancy never rises while a
  read is in flight, and the one edge where it differs is not visible at
  the ports. The order of a `REC_HIGH` read and an update at one edge is
  not checked cycle by cycle either.

- Closed in this release, for the record of how: flat timing's 5 ps
  bound on the tile views. The build of b93e21f read two crossing checks
  (setup at SS out of `u_tile_2/det_valid`) 6.9 ps optimistic by
  OpenSTA's pin slack, which in the flat session lacked part of the clock
  reconvergence credit (pin slack 166.0 ps, every path through the pin
  at least 178.3 ps; by path the view is 5.4 ps pessimistic). On 90 pins
  the two measures parted by -42.8 to +12.3 ps flat and by up to 11.6 ps
  in the top alone, and agree with the removal off; commit 57287bb times
  the crossings without it in both sessions (the third attempt on the
  bound, after the output repeaters of commit 490b946 closed the 6.9 ps
  of run lagoon_ddc-09), and its clean build passes with every view
  within 3.0 ps. The crossings are thus compared without the credit that
  the removal gives on the top's tree above a tile's branch, which both
  sessions share (28.7 and 28.4 ps on the `det_valid` path).
- The README's read-through on the release build ran `make cases`, the
  three self-tests, `make top-layout-png` and `make top-clock-report`;
  `make ci`, `make top-tile-pin-paths` and `make tile-layout-png` were not
  run in it (the run record says why).
- Release 1.0's ECO sets aside the non-default rules of the 160 clock
  nets while it routes its 28 nets, so its new wires are routed to the
  kit's rules; 10 of its shapes lie closer than a rule's spacing to a
  clock wire (above).
- Hold delay cells on input port paths: 775 cells on 178 paths in run
  lagoon_ddc-10, of which 11 paths would meet hold at FF without them
  (63 of 178 in run 08); the clock-wire estimate that the repair reads
  after the tree is high (routed/estimate 0.795 on the pixel clock nets,
  run ddc_tile-04).
- The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus Verilog 13 cannot read some of the RTL's SystemVerilog
  (unpacked array parameters, variable indices into packed arrays). That
  model is more pessimistic about unknowns than the source.
- Seven mutants survive because no input within the specification reaches
  them; `doc/verification.rst` gives each one's reason.
- The bank part write in the coefficient controller is coded over constant
  part selects, because the mutant check's netlist reader read the
  variable part select written out by Yosys as zero.

## Release

**Release 1.0 is commit 9915e18**, on the databases of the clean build
of commit 57287bb (run lagoon_ddc-10; the commits between them change
records only). `make signoff` from a fresh checkout into an empty build
folder passed every step: SIGNOFF PASS at both levels with `--record`
(`runs/signoff.csv` unchanged against the rows committed from the build
of b93e21f), scan shift and four-state simulation, level targets, clock
report, port hold, flat timing and the hand-off views. `signoff run
--release` then ran on both levels side by side, in a clone of commit
9915e18 beside the specification's locked limits (so the lock was
compared) and with its build folder linked to that build's:

```
SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS lagoon_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

`make tile-analysis` from the same build gave the tables of
`doc/tile_timing.rst` with every figure unchanged (compared), and the
unit tables of the specification's section 13.1 were compared unchanged
on the build of b93e21f, whose netlists are the same. The README's
commands were then run on this build, except three (see What is open).

## Release 1.1

Release 1.1 adds `REC_HIGH` (0x044), the record FIFO's high-water mark,
as an ECO on release 1.0's routed top (run lagoon_ddc-11, record
`runs/lagoon_ddc-11-rec-high-eco.rst`). The released RTL, constraints and
flow scripts are unchanged: the RTL and testbench changes are patches in
`eco/rec_high`, applied to a copy under `build/rec_high`, and the ECO is a
scripted stage on the routed database that `make signoff` builds. The
tile is not touched. `make signoff-rec-high` builds release 1.0 and then
the ECO with its sign-off (`signoff/lagoon_ddc_rec_high.toml`, with the
top's locked limits and a `[frozen]` table whose start is release 1.0's
top) and the project's checks; `make signoff-rec-high-steps` runs the
ECO's part on a build folder that already holds release 1.0.

The ECO's figures beside release 1.0's, from the clean run of run
lagoon_ddc-11: `make signoff` from an empty build folder at commit
4bb83d4, then the ECO's steps (`make signoff-rec-high-steps`) in the same
folder at commit 8be140b. Release 1.0's figures are those of the same
build, equal to run lagoon_ddc-10's.

| Figure | Release 1.0 | Release 1.1 (ECO) |
|---|---|---|
| Verdict | SIGNOFF PASS lagoon_ddc | SIGNOFF PASS lagoon_ddc_rec_high (29 checks) |
| Setup, SS | +1.5 ps | +0.2 ps |
| Hold, FF | +6.7 ps | +6.7 ps |
| IR drop | 1.55% | 1.55% |
| Power, workload at TT | 90.8 mW | 90.9 mW |
| Cell area | 4,097.9 um2 | 4,127.1 um2 |
| Clock skew, SS | 45.5 ps | 51.1 ps |
| Flat timing with the tiles | setup +2.2 ps, hold +9.0 ps | setup +8.8 ps, hold +8.9 ps, every view within 5 ps |
| Frozen: cells added, removed, moved, resized; nets rerouted | not applicable | 236, 0, 0, 29; 883 |

The ECO adds 161 cells from the synthesis difference (143 gates and 18
flops: nine for `REC_HIGH`, nine for the registered occupancy), 61
buffers that isolate the old nets feeding them, 8 repair buffers and 6
delay cells on new shift paths, and 30 threshold-voltage swaps by release
1.0's timing ECO. Three cells of the old decode drive nothing and stay in
place. The new flops join a compute chain and hang on five leaf nets of
the tree, whose own skew rose from 2.1 to 4.9 ps to 2.9 to 10.0 ps at SS
(`make rec-high-leaf-report`).

**Release 1.1 is commit 87acf81**, on the databases of that clean run
(the commits after it change records only). `signoff run --release` on
the ECO configuration ran in a clone of commit 87acf81 beside the
specification's locked limits, with its build folder linked to the clean
run's, so the lock and the record were compared:

```
SIGNOFF PASS lagoon_ddc_rec_high: 31 passed; not applicable: antenna, rebuilt, faults
```

The clean run was two invocations, `make signoff` and then the ECO's
steps three times at later commits, in one folder; a single `make
signoff-rec-high` from an empty folder was not run.

## Release 1.2

Release 1.2 adds groups of spare cells to the base layers of the tile and
the top, so that a later fix can be made in the metal layers alone (run
lagoon_ddc-12, record `runs/lagoon_ddc-12-spares.rst`; content, pitch and
naming in the specification's section 14). Each group holds three
inverters, two NAND2, two NOR2, an AOI21, AOI22, OAI21 and OAI22, an XOR2,
a buffer, two scan flops (`SDFHx1_ASAP7_75t_L`, the levels' own), a TIEHI
and four TIELO, all LVT, as four runs of abutting cells each tied to its
own TIELO. The tile holds 20 groups (400 cells, 1.78% of its placed
cells) on a 5 x 4 grid, the top 75 groups (1,500 cells, 5.41%) on a grid
over the spine. The spare flops stay out of scan, their inputs tied.
Each level is an ECO on its routed release database (`eco/spares`): the
tile on release 1.0's, the top on release 1.1's with the new tile views
and GDS. Releases 1.0 and 1.1 stay as they are (`make signoff`, `make
signoff-rec-high`).

![Top with spare groups](doc/spares_top.png)

*The top with spares (`make spares-png`, from the GDS and the spare-cell
list of run lagoon_ddc-12): each group's box in red outline, its cells
filled, over the spine's rows (grey), the tiles (blue) and the SRAMs
(orange). The tile's picture is in the run record.*

The figures beside each start, from `make signoff-spares-steps` at commit
9992627 on the rebuild of releases 1.0 and 1.1 of run lagoon_ddc-12:

| Figure | Tile, release 1.0 | Tile with spares | Top, release 1.1 | Top with spares |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS ddc_tile_spares (27 checks) | SIGNOFF PASS | SIGNOFF PASS lagoon_ddc_spares (29 checks) |
| Setup, SS | +27.6 ps | +27.7 ps | +0.2 ps | +2.4 ps |
| Hold, FF | +9.9 ps | +9.9 ps | +6.7 ps | +6.7 ps |
| IR drop | 0.21% | 0.21% | 1.55% | 1.55% |
| Power, workload at TT | 2.176 mW | 2.176 mW | 90.86 mW | 90.87 mW |
| Cell area | 3,108.3 um2 | 3,145.9 um2 | 4,127.1 um2 | 4,268.2 um2 |
| Spares' TT leakage (Liberty, per cell) | not applicable | 306 nW (0.42% of the level's) | not applicable | 1,148 nW (4.09%) |
| Reach, worst cell to a group | not applicable | 16.7 um | not applicable | 18.9 um |
| Frozen: cells added, removed, moved, resized; nets rerouted | not applicable | 380, 0, 0, 0; 190 | not applicable | 1,425, 0, 0, 0; 363 |
| Nets of the start moved by the router (`make spares-rerouted`) | not applicable | 50, one clock net | not applicable | 60, one clock net |
| Flat timing with the tiles | not applicable | not applicable | setup +8.8 ps, hold +8.9 ps | setup +8.8 ps, hold +8.9 ps, every view within 5 ps |

The top's worst setup path is release 1.1's (`scan_in[1]` into
`u_tile_0`); its cells and wires are unchanged, and the 2.2 ps come from
the input arrival that sign-off derives at the port (0.8924 to 0.8903
ns). The new tile views keep the LEF, and their timing values differ from
release 1.0's by at most 0.64 ps. The scan shift simulation, level
targets, clock report (skew 51.1 ps at SS), spare reports and hand-off
views (with the spare-cell lists `ddc_tile_spares.csv` and
`lagoon_ddc_spares.csv` in `build/handoff_spares/`) pass.

**Release 1.2 is commit 29c5185**, on those databases (later commits change
documents and records, and a review of the scripts that reproduced
every map, placement and count on the same databases; run record,
section 5). `signoff run
--release` on both spare configurations ran in a clone of that commit
beside the specification's locked limits, with its build folder linked to
the run's, so the lock and the record were compared:

```
SIGNOFF PASS ddc_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
SIGNOFF PASS lagoon_ddc_spares: 31 passed; not applicable: antenna, rebuilt, faults
```

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (for the README
picture only) and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, function sign-off of both levels (lock, design, bench, coverage, mutants) and of the REC_HIGH ECO's patched copy (lock, design, bench, with the patched model's tests), the tile's flow through global placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS (the tile and the top each through its ECO), then their sign-off runs with `--record`, the project's checks and the hand-off views; 1 h 55 min on the serial path on 15 cores (run lagoon_ddc-10), with each step's time and peak memory in `build/steps/steps.txt` |
| `make checks`, `make checks-selftest` | the project's own scripts (scan shift simulation, four-state reset simulation, flat timing, level targets), and each on its bad input |
| `make top-tile-pin-paths` | the worst path into the tiles' scan inputs and every pin over its slew limit on a top stage, by default global routing run again (`TOP_PROBE_RESISTANCE_AWARE=1` as the flow routes); a probe, a few ps off the flow's own routes |
| `make top-rail-gaps-selftest` | the floorplan's rail check on the top's grid, and on a grid with one rail's vias removed, where it must fail |
| `make tile-analysis`, `make tile-analysis-selftest` | the signed-off tile's cloning record and coefficient-loop stage slack, written into `doc/tile_timing.rst` |
| `make handoff` | every hand-off view of both levels into `build/handoff/` from the databases that sign-off reads (see `doc/integration.rst`) |
| `make signoff-rec-high` | `make signoff`, then release 1.1's REC_HIGH ECO with its sign-off (`--record`), scan shift simulation, level targets, clock and leaf reports, the clock-rule spacing count, flat timing and the hand-off views into `build/handoff_rec_high/`; `make signoff-rec-high-steps` runs the ECO's part alone on a build folder that holds release 1.0 |
| `make rec-high-source`, `make rec-high-synth`, `make rec-high-diff`, `make rec-high-eco` | the ECO's patched sources, their synthesis, the synthesis difference (`scripts/eco_diff.py`) and the ECO on the routed top; `make rec-high-diff-selftest` shows the difference tool failing on its bad inputs |
| `make signoff-spares` | `make signoff-rec-high`, then release 1.2's spare ECOs on the tile and the top, their sign-off (`--record`), scan shift simulation, level targets, clock report, spare reports with the spare-cell lists, the clock-rule spacing count, flat timing and the hand-off views into `build/handoff_spares/`; `make signoff-spares-steps` runs the spares' part alone on a build folder that holds releases 1.0 and 1.1 |
| `make spares-reports`, `make spares-report-selftest`, `make spares-rerouted`, `make spares-png` | the spares' count, kinds, reach and TT leakage on each level, the report failing on a layout with one group taken out and one with an input untied, the nets the router moved, and the pictures of both levels with the groups marked |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make tile-eco`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco` | a level through a stage, a database per stage in `build/` |
| `make top-clock-report`, `make top-layout-png` | the top's clock report (skew, insertion, port registers, tiles and SRAMs against the mean arrival) and its picture, on a chosen stage and variant |

`build/` is a link to a folder outside the checkout, made by hand. Stages
of the two levels' flows, and of the ECOs, are made again when the
content of their inputs changes (the ECOs through `scripts/stamp.sh`).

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
