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
ports and registers in `doc/interface.rst`, and each release in
[`doc/releases.rst`](doc/releases.rst) (the release notes).

![Top of release 1.6 with its hold cells](doc/lp_top_after.png)

*The routed top `lagoon_ddc_lp` of release 1.6 (`make lp-png`, from the
GDS of run lagoon_ddc-19 at commit 4b59952): its 1,409 hold cells in
green over the spine's rows (grey), the tiles (blue) and the SRAMs
(orange). Release 1.3's top with its 4,048 hold cells is beside it in the
release notes, section 6.3. Release 1.2's top with its spare groups is
`doc/spares_top.png` (`make spares-png`, run lagoon_ddc-12).*

## Targets and results

Unless a row names another run, each figure comes from the clean build of
run lagoon_ddc-10: `make signoff` from a fresh checkout of commit b93e21f
into an empty build folder (record `runs/lagoon_ddc-10-release-build.rst`).
The release build of commit 57287bb, which changes only the flat timing
check, made the same databases and every sign-off figure again; its flat
timing row is marked. Figures before detailed routing are estimates.
Releases 1.1 and 1.2 give their figures against these in the release
notes, sections 2.3 and 3.3.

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

**Release 1.6 is the latest release: commit 4b59952, run lagoon_ddc-19.**
It repairs three faults in both grades and lays out both grades' tops
again (release notes, section 7): the record FIFO now reads its SRAM
ahead of a write and holds arriving records in a four-entry tail, a write
takes its data at the first edge of its data phase and launches two
`hclk` edges later, and the reset flag's acknowledge follows the flag in
a fabric reset. The 1.2 GHz grade (`ddc_tile_1200`, `lagoon_ddc_1200`)
and the 1.125 GHz recovery (`ddc_tile_lp`, `lagoon_ddc_lp`) are signed
off (sections below). The databases of record were made in one build
folder at several commits (release notes, section 7.1). Run lagoon_ddc-20
then built both grades again with one `make signoff-lp` and one `make
signoff-1200` from an empty folder at commit 57ff72b, which changes only
documents and one comment after 4b59952. Every step passed at the first
try, all four reports give run lagoon_ddc-19's figures (only the RTL
simulation's run time differs), and `signoff run --release` passes on all
four configurations at 57ff72b.

**Releases 1.0 to 1.5 carry these three faults.** After a sink stall with
records arriving at one a cycle, their FIFO leaves `rec_valid` low until
its SRAM is full and then loses about one record in two for as long as
records keep coming. A fabric reset in the data phase of a write makes
them perform it with the bus contents. With `rst_n` released before
`hresetn`, the first three transfers after `hresetn` rises end with
ERROR. Release 1.3 (`lagoon_ddc_rec_stall`, the 1.125 GHz block's
metal-only line) is not laid out again: its ECO scripts run at commit
86d606f (`make signoff-rec-stall`), and the 1.125 GHz block with the
repairs is `lagoon_ddc_lp`. Releases 1.4 (commit 716593f, run
lagoon_ddc-16) and 1.5 (commit bcd7970, run lagoon_ddc-18) stay as they
were built, and this tree builds their configurations with the repairs.

**Release 1.5, the power and area recovery of the 1.125 GHz block: commit
bcd7970, run lagoon_ddc-18** (section below; its
databases were not made by one `make signoff-lp` at a single commit, see
the release notes, section 6.1). **Release 1.4, the 1.2 GHz grade: commit
716593f, run lagoon_ddc-16** (one `make signoff-1200` at that commit from an empty
build folder, which gave every figure of run lagoon_ddc-15 again; see the
section below). **Release 1.3, the 1.125 GHz block's metal-only
line: commit 86d606f, run lagoon_ddc-13.** It adds the flag `STATUS.REC_STALL` to the
top as a metal-only ECO on release 1.2's routed top: ten spare cells of
release 1.2 are rewired, no cell is added, removed, moved or resized, and
the tile is not touched. Its databases were built by `make signoff-spares`
from an empty build folder (which gave every figure of releases 1.0, 1.1
and 1.2 again) and the ECO's steps in the same folder. The new
configuration gives SIGNOFF PASS with `frozen` keeping `base_layers`, and
`signoff run --release` passes on it:

| Level | Configuration | `signoff run --release` | Setup, SS | Hold, FF |
|---|---|---|---|---|
| Top | `lagoon_ddc_rec_stall` | SIGNOFF PASS, 31 passed | +0.2 ps | +6.7 ps |
| Tile | `ddc_tile_spares` (release 1.2, unchanged) | SIGNOFF PASS, 29 passed | +27.7 ps | +9.9 ps |

The earlier releases stay as they are, each built by its own target:
release 1.0 at commit 9915e18 (`make signoff`, the figures above), release
1.1 at commit 87acf81 (`make signoff-rec-high`, the register `REC_HIGH`)
and release 1.2 at commit 29c5185 (`make signoff-spares`, the spare
cells). The release notes give each release's commits, run, figures and
open items. `signoff/pending` has no open row. The RTL is frozen at commit
dddb811, with one later change listed in the specification, and the
function changes of releases 1.1 and 1.3 and the repairs of release 1.6
are patches to a copy of the sources.

## The 1.2 GHz grade

The same block at an 833 ps compute clock (9.6 Gpixel/s) is built in full
by `make signoff-1200` into `build/ddc_tile_1200`, `build/lagoon_ddc_1200`
and `build/handoff_1200` (specification, section 15; release notes,
sections 5 and 7). Its sources carry the repairs of release 1.6. Figures
from run lagoon_ddc-19 (release 1.6): `make signoff-1200` in one build
folder, its tile flow made at 1ecee9f, its top flow at 3e6a424 and every
sign-off run, check and hand-off view at 87c5016, each step passing.
Release 1.4's figures (run lagoon_ddc-16, commit 716593f) are in
parentheses.

| Target | Limit | Result |
|---|---|---|
| Throughput | 9.6 Gpixel/s at 8 pixels/cycle | 9.60 Gpixel/s, latency 14 cycles, spread 0 |
| Tile setup SS / hold FF | 0 | +10.5 / +10.7 ps (the same tile) |
| Top setup SS / hold FF | 0 | +3.3 / +7.2 ps (+2.4 / +0.3) |
| Tile sign-off | SIGNOFF PASS | PASS, 26 passed; `--release` PASS, 28 passed |
| Top sign-off | SIGNOFF PASS | PASS, 28 passed; `--release` PASS, 30 passed |
| Flat timing | 0, views within 5 ps | pass at 15,136 crossing checks |
| IR drop tile / top | 0.8% / 2.2% | 0.21% / 1.64% |
| SLVT share tile / top | at most 32% | 15.2% / 5.2% |
| Power, workload at TT | none set | 93.75 mW (94.15) |
| Cells at synthesis, top | 12,000 planned, at most 24,000 | 21,109 (20,207) |
| Outlines | 5,560 / 73,500 um2 | 5,554 / 73,473 um2, the 1.125 GHz grade's |
| Scan, spares, clocks, hand-off | pass | 17 chains shift, spare reports pass, port registers within window, 15 of 15 views |

The tile's synthesis at 833 ps equals that at 889 ps.

## Power and area recovery

The 1.125 GHz block rebuilt to give back hold cells and idle SRAM clock
power, on the same outlines and limits (`make signoff-lp`, into
`build/ddc_tile_lp`, `build/lagoon_ddc_lp` and `build/handoff_lp`;
specification, section 16; release notes, sections 6 and 7). Its sources
carry the repairs of release 1.6. Figures from run lagoon_ddc-19 (release
1.6): its tile flow at 1ecee9f, its top flow at 3e6a424, and its top ECO,
sign-off, checks and hand-off views at 4b59952 (release notes, section
7.1). **Both levels are signed off.** Release 1.5's figures (run
lagoon_ddc-18) are in parentheses, and the own targets are release 1.3's.

| Target (`make lp-targets`) | Limit | Tile | Top |
|---|---|---|---|
| Hold cells | tile 738, top 2,024 | 397 (397) | 1,409 (1,379) |
| Power, workload at TT | top 86.3 mW | 1.995 mW (2.100) | 83.73 mW (84.27), an estimate on the fakeram view |
| Cell area, placed cells | below release 1.3's | 3,124.5 um2, 22,357 | 4,249.5 um2, 27,280 (4,087.1, 26,369) |
| Setup at SS, func / shift | tile +27.7, top +0.2 ps, both modes | +37.3 / +2,311.2 ps | +5.4 / +565.2 ps |
| Hold at FF, both modes | tile +9.9, top +6.7 ps | +10.9 ps | +8.6 ps (flat +8.6) |
| SLVT, IR drop | 32%; 0.8% / 2.2% | 15.8%, 0.18% | 0.0%, 1.52% |
| Sign-off | SIGNOFF PASS | PASS, 26 passed; `--release` PASS, 28 | PASS, 28 passed; `--release` PASS, 30 |

The tile's timing, area and cells are release 1.5's; its power differs
because the workload run's stream starts later with the slower writes.
The shift-mode targets are the stated figures; release 1.3's own shift
figures (+2,274.5 and +482.8 ps) are printed beside them as information.

## What is open

Each item is described in full with its release in the release notes.

- The restart of the recovery's tile flow from synthesis at 5e17506, with
  no stage hash changed (run lagoon_ddc-19), is not explained; it did not
  recur in the clean run lagoon_ddc-20.
- Releases 1.0 to 1.5 carry the three faults that release 1.6 repairs
  (section State above), and release 1.3's metal-only line is not laid
  out again.
- While its SRAM holds records, the repaired FIFO refuses about one
  arriving record for each record that the sink takes, so a sink that
  takes fewer records than arrive loses records to the merge tree where
  releases 1.0 to 1.5 filled their SRAM first (specification, section
  7.2). An access whose address phase is sampled less than 35.1 ns after
  `rst_n` rises can still end with ERROR; the window is stated, not
  removed (interface description, section 4.4). The bound rests on its
  derivation in the specification, section 9.3: no test of the testbench
  samples accesses late in that window after a reset that met a
  completed access, the case that makes the window longest.
- `make lp-released-unchanged` was not run for release 1.6: it needs
  release 1.4's build folder, which this machine no longer holds. The
  repairs change the 1.2 GHz top's sources, so its top stage hashes can
  no longer equal release 1.4's.
- Release 1.5's databases come from `make signoff-lp` at 4c16180 with the
  top's ECO stage made again at 84688b2 in the same folder. The
  recovery's top ECO cannot run a second round on a database that it has
  rerouted, and it no longer swaps cells on its own extraction after
  routing (release notes, section 6.4).
- Release 1.3's setup at SS is +0.2 ps, 2.2 ps below release 1.2's, so
  its own target (no lower than the start's) is missed on setup. The
  worst path is unchanged; the ports' input budgets count from a register
  that the SDC picks for the mean clock arrival, and the new flop moved
  that choice (release notes, section 4.4).
- Release 1.3's new wires come closer than a clock rule's spacing at
  three shapes, and the stamps written before the stamp paths were made
  relative make their stages once more (release notes, section 4.4).
- The spare ECOs' tie-net routes moved the wires of 50 nets in the tile
  and 60 at the top, one clock net on each level among them, where the
  plan was to route the tie nets alone (release notes, section 3.4).
- Some tile spare groups spread over up to 30 um; every cell of both
  levels has a free spare of each kind within 17.8 um (specification,
  section 14).
- The REC_HIGH ECO's new wires come closer than a clock rule's spacing at
  121 shapes, and its difference tool leans on hand-written focus
  patterns and a hand-written read-mux patch (release notes, section 2.4).
- The same-edge `REC_HIGH` and `REC_STALL` checks assume the crossing's
  edge, the clear-and-set check a counting convention at the start edge,
  and a FIFO occupancy mutant survives the testbench (release notes,
  sections 2.4 and 4.4).
- Release 1.0's clock wires lie closer than their non-default rules'
  spacing at 873 shapes against the rails and 160 against other nets
  (release notes, section 1.4).
- Hold delay cells on input port paths, the four-state simulation on the
  Yosys model, seven unreachable mutants and the bank part write are
  release 1.0's remaining items (release notes, section 1.4).

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (for the tile
picture only) and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, function sign-off of both levels (lock, design, bench, coverage, mutants) and of the REC_HIGH and REC_STALL ECOs', the 1.2 GHz grade's and the recovery's patched copies (lock, design, bench, with the patched model's tests), the REC_STALL and SRAM clock gate hand mutants, the tile's flow through global placement with its checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS (the tile and the top each through its ECO), then their sign-off runs with `--record`, the project's checks and the hand-off views; 1 h 55 min on the serial path on 15 cores (run lagoon_ddc-10), with each step's time and peak memory in `build/steps/steps.txt` |
| `make checks`, `make checks-selftest` | the project's own scripts (scan shift simulation, four-state reset simulation, flat timing, level targets), and each on its bad input |
| `make top-tile-pin-paths` | the worst path into the tiles' scan inputs and every pin over its slew limit on a top stage, by default global routing run again (`TOP_PROBE_RESISTANCE_AWARE=1` as the flow routes); a probe, a few ps off the flow's own routes |
| `make top-rail-gaps-selftest` | the floorplan's rail check on the top's grid, and on a grid with one rail's vias removed, where it must fail |
| `make tile-analysis`, `make tile-analysis-selftest` | the signed-off tile's cloning record and coefficient-loop stage slack, written into `doc/tile_timing.rst` |
| `make handoff` | every hand-off view of both levels into `build/handoff/` from the databases that sign-off reads (see `doc/integration.rst`) |
| `make signoff-rec-high` | `make signoff`, then release 1.1's REC_HIGH ECO with its sign-off (`--record`), scan shift simulation, level targets, clock and leaf reports, the clock-rule spacing count, flat timing and the hand-off views into `build/handoff_rec_high/`; `make signoff-rec-high-steps` runs the ECO's part alone on a build folder that holds release 1.0 |
| `make rec-high-source`, `make rec-high-synth`, `make rec-high-diff`, `make rec-high-eco` | the ECO's patched sources, their synthesis, the synthesis difference (`scripts/eco_diff.py`) and the ECO on the routed top; `make rec-high-diff-selftest` shows the difference tool failing on its bad inputs |
| `make signoff-spares` | `make signoff-rec-high`, then release 1.2's spare ECOs on the tile and the top, their sign-off (`--record`), scan shift simulation, level targets, clock report, spare reports with the spare-cell lists, the clock-rule spacing count, flat timing and the hand-off views into `build/handoff_spares/`; `make signoff-spares-steps` runs the spares' part alone on a build folder that holds releases 1.0 and 1.1 |
| `make spares-reports`, `make spares-report-selftest`, `make spares-rerouted`, `make spares-png` | the spares' count, kinds, reach, TT leakage and each cell's distance to the nearest spare of each kind on each level (used spares counted apart with `SPARE_USED`), the report failing on a layout with one group taken out, one with an input untied and a list that marks a tied spare as used, the nets the router moved, and the pictures of both levels with the groups marked |
| `make signoff-rec-stall` | `make signoff-spares`, then release 1.3's REC_STALL metal-only ECO on release 1.2's top with its sign-off (`--record`), the own targets against release 1.2, scan shift simulation with chain lengths compared, level targets, clock and leaf reports, the clock-rule spacing count, the rerouted-nets count, spare reports with the used spares marked, flat timing and the hand-off views into `build/handoff_rec_stall/`; `make signoff-rec-stall-steps` runs the ECO's part alone on a build folder that holds release 1.2 |
| `make rec-stall-source`, `make rec-stall-synth`, `make rec-stall-nets`, `make rec-stall-eco`, `make rec-stall-mutants`, `make rec-stall-png` | the ECO's patched sources, their synthesis (for `equiv`), the release 1.2 nets that the new logic reads, the ECO on the routed top, the three hand mutants against the bench, and the picture of the ECO's region |
| `make signoff-lp` | the power and area recovery of both levels from a clean checkout to GDS, their sign-off (`--record`), the grade's checks, the hold census, power breakdown and own targets with their self-tests, and the hand-off views into `build/handoff_lp/`; `make lp-census`, `lp-power`, `lp-targets`, `lp-mutants`, `lp-png` and `lp-released-unchanged` (every stage hash of the released builds unchanged) run alone |
| `make signoff-1200` | the 1.2 GHz grade of both levels from a clean checkout to GDS, their sign-off (`--record`), scan shift and four-state simulation, the scan input fan-out proof, level targets, clock and port-hold reports, spare reports, flat timing and the hand-off views into `build/handoff_1200/`; `make grade-probe`, `grade-compare`, `grade-tile-analysis` and `grade-base-unchanged` give the starting gap, the before-and-after tables, the loop stages and the proof that the 1.125 GHz stages keep their inputs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make tile-eco`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco` | a level through a stage, a database per stage in `build/` |
| `make top-clock-report`, `make top-layout-png` | the top's clock report (skew, insertion, port registers, tiles and SRAMs against the mean arrival) and its picture, on a chosen stage and variant |

`build/` is a link to a folder outside the checkout, made by hand. Stages
of the two levels' flows, and of the ECOs, are made again when the
content of their inputs changes (the ECOs through `scripts/stamp.sh`).
