.. ===========================================================================
.. runs.rst : table of the flow and sign-off runs
.. ===========================================================================

=====================================
Lagoon-DDC runs
=====================================

Each run that decided something is listed below, with its record. Setup
figures are at SS with 5% OCV and 27 ps of setup uncertainty, hold at FF.
Figures before clock tree synthesis rest on ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 9 9 9 9 8 12

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ddc_tile-00-trial-placement
     - 4336b1b
     - detailed placement
     - +98.9
     - 0
     - not timed
     - not run
     - not run
     - 2,951
   * - lagoon_ddc-00-trial-placement
     - dc3672d
     - detailed placement
     - -105.6
     - -1,594
     - -12.9 (ideal)
     - not run
     - not run
     - 3,124 (spine)
   * - ddc_tile-01-first-route
     - 24b9e82
     - detailed route, sign-off
     - +28.1
     - 0
     - +16.0
     - 0
     - 0
     - 3,198
   * - ddc_tile-02-eco-signoff
     - 24b9e82
     - ECO, SIGNOFF PASS
     - +28.9
     - 0
     - +16.0
     - 0
     - 0 (drc pass)
     - 3,198
   * - ddc_tile-03-hold-margin
     - cd8f853
     - ECO, SIGNOFF PASS (recorded)
     - +27.6
     - 0
     - +9.9
     - 0
     - 0 (drc pass)
     - 3,108
   * - lagoon_ddc-01-placed-views
     - 24b9e82
     - clock tree, repair stopped
     - -650
     - -217,657
     - not run
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-02-gated-branches
     - 24b9e82
     - clock tree, hold repair failed
     - -33
     - not recorded
     - -129.3
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-03-trimmed-tree
     - 24b9e82
     - clock tree
     - -2.0
     - not recorded
     - +15 (margin)
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-04-global-route
     - 24b9e82
     - global route
     - -2.6 (estimate)
     - not recorded
     - +15.0
     - 0
     - not run
     - not recorded
   * - lagoon_ddc-05-east-end-fence
     - cd8f853
     - global placement failed (GPL-0304), fence taken out
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-06-clock-detour
     - cd8f853
     - global route (scratch), stopped
     - -220.7 before repair
     - -11,815.9 before repair
     - -219.5 before repair
     - 0
     - not run
     - not recorded
   * - lagoon_ddc-07-routed-top
     - 7051d41
     - detailed route, GDS, whole sign-off (recorded); ECO attempts
     - -28.3
     - -236.1
     - -25.3
     - 0
     - 0 (drc pass)
     - 4,310
   * - lagoon_ddc-08-clock-trunk
     - e45037d
     - clock trunk, detailed route, GDS, whole sign-off (recorded, base); ECO
     - -27.8
     - -82.4
     - +7.2
     - 0
     - 0 (drc pass)
     - 3,967
   * - ddc_tile-03-hold-margin (sign-off again)
     - 20b57c4
     - whole sign-off of the same database after the RTL list changed, SIGNOFF PASS (recorded)
     - +27.6
     - 0
     - +9.9
     - 0
     - 0 (drc pass)
     - 3,108
   * - lagoon_ddc-08-clock-trunk (ECO)
     - 2c03bd5
     - ECO by threshold-voltage swaps, whole sign-off, SIGNOFF PASS (recorded)
     - +9.7
     - 0
     - +7.2
     - 0
     - 0 (drc pass)
     - 3,967
   * - ddc_tile-04-timing-views
     - 802ff39
     - timing views written again from the database of ddc_tile-03 and compared with flat timing of lagoon_ddc-08 (ECO); no database changed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,108
   * - make signoff, clean checkout (first attempt, no record of its own)
     - 802ff39
     - failed in the tile's floorplan after 4.6 min: the flow's Makefile, made in parallel, asked for 2_1_floorplan.sdc before the floorplan ran (fixed at e0a3d89 and 50d1dce); the second attempt at e0a3d89 reached the tile's detailed routing before the working session ended
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - lagoon_ddc-09-clean-build (first attempt, make signoff at 73fd1d4)
     - 73fd1d4
     - stopped in the top's finishing after detailed routing: repair at global route left -11.5 ps into ``u_tile_4/scan_in[0]`` and five tile scan inputs at 230 to 300 ps against the views' 90/60 ps slew limits (180 um M2 wires); the tile signed off with the figures of ddc_tile-03
     - -11.5 (global route)
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not read
   * - lagoon_ddc-09-clean-build (second attempt)
     - d664e5d
     - stopped after the tile's flow: a trial from the placed top showed -15.5 ps after the tree and -38.2 ps at global route with every buffer kept
     - -38.2 (trial, global route)
     - -217 (trial)
     - not timed
     - 0
     - not run
     - not read
   * - lagoon_ddc-09-clean-build (make signoff from a clean checkout)
     - 8fe0da0
     - both levels to GDS in 1 h 55 min; tile SIGNOFF PASS (figures of ddc_tile-03); top SIGNOFF FAIL on IR drop (VSS 2.83%, limit 2.2%), every other check passed; flat timing meets setup and hold, 2 of 15,168 crossing checks over the 5 ps bound (6.9 ps, FF setup, an output)
     - +5.0
     - 0
     - +5.1
     - 0
     - 0 (drc pass)
     - 4,096
   * - lagoon_ddc-09-clean-build (trial of 63d59dc and 490b946, not clean)
     - 490b946
     - the top from its floorplan on the 8fe0da0 tile: no rail gap, 101 tile-pin repeaters, no overflow; the ECO's routing pass stopped with DRT-1231 on an untouched SI pin and the trial was stopped in its second attempt
     - +3.5 (routed)
     - 0
     - +6.0 (routed)
     - 0
     - not run
     - not read
   * - lagoon_ddc-10-release-build (make signoff at 25d3b98)
     - 25d3b98
     - tile SIGNOFF PASS; the top to its ECO with the trial's figures; the ECO's detailed routing stopped twice on DRT-1231 with 552 spacing markers on the clock nets that carry CTS non-default rules, and the build was stopped
     - +3.5 (routed)
     - 0
     - +6.0 (routed)
     - 0
     - not run
     - not read
   * - lagoon_ddc-10-release-build (make signoff from a clean checkout)
     - b93e21f
     - both levels to GDS in 1 h 55 min on the serial path; the ECO routed 28 nets in its first attempt; SIGNOFF PASS at both levels (tile with the figures of ddc_tile-03); flat timing meets setup (+2.2 ps) and hold (+9.0 ps), 2 of 15,168 crossing checks over the 5 ps bound by the check's pin slacks (6.9 ps at SS out of u_tile_2/det_valid; 5.4 ps pessimistic by path)
     - +1.5
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,098
   * - lagoon_ddc-10-release-build (release build, make signoff at 57287bb, release runs at 9915e18)
     - 57287bb
     - every step of make signoff passed; SIGNOFF PASS at both levels with the figures of b93e21f; flat timing passes with the crossings timed without reconvergence removal (every view within 3.0 ps); signoff run --release passes on both levels (28 and 30 passed, lock and record compared): release 1.0
     - +1.5
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,098
   * - lagoon_ddc-11-rec-high-eco (trials 1 and 2 on the release 1.0 database)
     - working copy, b00deb0
     - REC_HIGH ECO stopped in detailed routing: DRT-1231 on the SI and SE pins of untouched flops near new cells, then 164 violations held fixed after a retry; trial 1 also joined the new flops between a synchronizer's stages
     - not read
     - not read
     - not read
     - 0
     - 164 (router)
     - not read
   * - lagoon_ddc-11-rec-high-eco (trial 3 on the release 1.0 database)
     - 03866d8
     - REC_HIGH ECO routed to 0 violations in one attempt (848 nets); sign-off: setup and slew missed on the unrepaired new logic
     - -605.5
     - not read
     - not read
     - 0
     - 0 (drc pass)
     - not read
   * - lagoon_ddc-11-rec-high-eco (clean run, attempt 1)
     - 341ed55
     - ECO with the new logic repaired; sign-off: setup and 3 slew pins missed, every other check passed
     - -63.2
     - -324.0
     - +6.1
     - 0
     - 0 (drc pass)
     - 4,135.0
   * - lagoon_ddc-11-rec-high-eco (clean run, attempt 2)
     - 3b7c9b2
     - ECO with the occupancy registered; sign-off: setup missed on 19 read-mux endpoints; stopped before drc and mutants ended
     - -10.6
     - -53.3
     - not read
     - 0
     - not run
     - not read
   * - lagoon_ddc-11-rec-high-eco (clean run, attempt 3): release 1.1
     - 8be140b
     - REC_HIGH ECO with release 1.0's timing ECO (30 swaps); SIGNOFF PASS lagoon_ddc_rec_high (29 passed, frozen passing: 236 cells added, 0 removed or moved, 883 nets rerouted); flat timing +8.8 / +8.9 ps
     - +0.2
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,127.1
   * - lagoon_ddc-11-rec-high-eco (rebuilt from an empty folder in run lagoon_ddc-12)
     - 9bfb4b4, b160e2c
     - ``make signoff-rec-high`` stopped in the difference tool (a path to an old machine's folder), then the ECO's steps with the fix; SIGNOFF PASS at both levels and for lagoon_ddc_rec_high, every figure of release 1.1 again
     - +0.2
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,127.1
   * - lagoon_ddc-12-spares (tile trials)
     - b160e2c to 13040db
     - spares in release 1.0's tile: free sites alone (297 first-pass violations), a scratch copy with every other net fixed (25 violations left, crash), runs under free M2 (groups up to 41 um off), the settled runs on a 4 x 4 grid (12 cells beyond 20 um)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - lagoon_ddc-12-spares (tile): release 1.2
     - 9992627
     - 20 spare groups in release 1.0's tile; SIGNOFF PASS ddc_tile_spares (27 passed, frozen passing: 380 cells added, 190 nets rerouted, 50 of them release 1.0's)
     - +27.7
     - 0
     - +9.9
     - 0
     - 0 (drc pass)
     - 3,145.9
   * - lagoon_ddc-12-spares (top): release 1.2
     - 9992627
     - 75 spare groups in release 1.1's top with the new tiles; SIGNOFF PASS lagoon_ddc_spares (29 passed, frozen passing: 1,425 cells added, 363 nets rerouted, 60 of them release 1.1's); flat timing +8.8 / +8.9 ps
     - +2.4
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,268.2
   * - lagoon_ddc-12-spares: clean rebuild
     - 5517274
     - ``make signoff-spares`` from an empty build folder: releases 1.0, 1.1 and 1.2 with every figure again, ``runs/signoff.csv`` unchanged (3 h 57 min)
     - +2.4
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,268.2
   * - lagoon_ddc-13-rec-stall (trials)
     - 8c8828b to c3dff7e
     - REC_STALL on release 1.2's top in a development folder: a first route that the script lost at its last write, the read term after the AO31 (setup -31.8 ps), then merged ahead of it (+0.2 ps, every check but ``levels`` and ``record``, which the folder's stale tile run and the missing row failed)
     - +0.2
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,268.2
   * - lagoon_ddc-13-rec-stall: release 1.3
     - 1bf38b0
     - ten spares of group g40 rewired on the clean build of release 1.2; SIGNOFF PASS lagoon_ddc_rec_stall (29 passed, frozen passing with base layers kept: 1 cell counted as added, 24 nets rerouted, 14 of them release 1.2's, all the ECO's own); flat timing +8.7 / +8.9 ps
     - +0.2
     - 0
     - +6.7
     - 0
     - 0 (drc pass)
     - 4,268.2
   * - lagoon_ddc-14-grade-trials: 1.2 GHz grade, tile trial
     - 2509cdf
     - placed +67.0 ps (ideal); global route +7.5 ps; routed -11.4 ps, ECO +3.9 ps but stopped three times on DRT-1231 (failed)
     - -11.4
     - -16.5
     - +7.5
     - 0
     - not run
     - 2,956 (placed)
   * - lagoon_ddc-14-grade-trials: 1.2 GHz grade, top trial a (LVT, RVT)
     - 2509cdf
     - detailed placement, no spare groups (failed the judge)
     - -72.4
     - not recorded
     - ideal
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-14-grade-trials: 1.2 GHz grade, top trial c (SLVT, groups)
     - b79a887
     - tree, with release 1.2's tile views (failed: gate enable from rec_ready)
     - -85.7
     - -786.0
     - +14.7
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-14-grade-trials: 1.2 GHz grade, top trial d (late trims)
     - b79a887
     - tree; port register 87.1 ps from the mean (failed, dropped)
     - -21.6
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - lagoon_ddc-15-grade-1200: first clean build
     - 720548f
     - stopped after six minutes for the tile ECO fix of ee8adea
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - lagoon_ddc-14-grade-trials: 1.2 GHz grade, top trial e
     - ee8adea
     - tree, with release 1.2's tile views; placed -19.8 ps with SLVT (trial b)
     - 0
     - 0
     - 0 violations (placement parasitics)
     - not run
     - not run
     - 3,618.1 (logic, placed)
   * - lagoon_ddc-15-grade-1200: 1.2 GHz grade, tile
     - ee8adea
     - ECO; SIGNOFF PASS ddc_tile_1200 (26 passed), --release PASS (28 passed)
     - +10.5
     - 0
     - +10.7
     - 0
     - 0 (drc pass)
     - 3,166.6
   * - lagoon_ddc-15-grade-1200: 1.2 GHz grade, top
     - ee8adea, sign-off at 1b61473
     - ECO; SIGNOFF PASS lagoon_ddc_1200 (28 passed); flat timing +2.7 / +0.1 ps
     - +2.4
     - 0
     - +0.3
     - 0
     - 0 (drc pass)
     - 4,246.0
   * - lagoon_ddc-16-grade-1200-clean: release 1.4 at its landing commit, tile
     - 716593f
     - ECO; SIGNOFF PASS ddc_tile_1200 (26 passed), every figure equal to run lagoon_ddc-15's
     - +10.5
     - 0
     - +10.7
     - 0
     - 0 (drc pass)
     - 3,166.6
   * - lagoon_ddc-16-grade-1200-clean: release 1.4 at its landing commit, top
     - 716593f
     - ECO; SIGNOFF PASS lagoon_ddc_1200 (28 passed); flat timing +2.7 / +0.1 ps; every figure equal to run lagoon_ddc-15's
     - +2.4
     - 0
     - +0.3
     - 0
     - 0 (drc pass)
     - 4,246.0
   * - lagoon_ddc-17-recovery: power and area recovery, tile
     - 9c130a1
     - ECO; SIGNOFF PASS ddc_tile_lp (26 passed), --release PASS (28 passed); own setup and hold targets missed
     - +3.7
     - 0
     - +9.2
     - 0
     - 0 (drc pass)
     - 3,117.9
   * - lagoon_ddc-17-recovery: power and area recovery, top
     - 9c130a1, later steps at 7c94e17
     - ECO; SIGNOFF FAIL lagoon_ddc_lp (27 passed, slack failed); 1,271 hold cells; 84.60 mW
     - -69.4
     - -83.5
     - +8.1
     - 0
     - 0 (drc pass)
     - 4,078.6
   * - lagoon_ddc-17-recovery: second top ECO round (eco2)
     - 104ad73
     - ECO script only, its own extraction; report and GDS not made
     - -43.9
     - not read
     - +8.1
     - 0
     - not run
     - not read
   * - lagoon_ddc-17-recovery: tile trial, chains by branch, HB hold cells
     - cfc0a87
     - clock tree (placement parasitics); 418 hold cells against 946 (kept)
     - met
     - 0
     - not read
     - not run
     - not run
     - 3,112.9
   * - lagoon_ddc-17-recovery: top trial 1, SRAM gates, margin 10, release 1.3's tile views
     - a5ae06c's parent (working tree)
     - clock tree; rec_ready to the slot gates' enable through seven stages (failed)
     - -51.0
     - -2,001.8
     - not read
     - not run
     - not run
     - not read
   * - lagoon_ddc-17-recovery: top trial 2, with the rec_fifo hunks
     - a5ae06c's parent (working tree)
     - clock tree; gated SRAM clocks from an ICGx1 at 141 ps slew (FF), 488 trim buffers (failed)
     - +0.6
     - not read
     - not read
     - not run
     - not run
     - 4,096.9
   * - lagoon_ddc-17-recovery: top trial 3, gate beside the macro with a BUFx12
     - a5ae06c
     - clock tree; 1,309 hold cells, gated SRAMs within 1.4 ps of target (kept)
     - +2.3
     - not read
     - +6.6
     - not run
     - not run
     - not read
   * - lagoon_ddc-17-recovery: tile ECO attempt, margins 30 / 11 ps on the clean build's routed tile
     - 3c9fcd8 with a scratch config
     - ECO on its own extraction; not signed off (missed +27.7 ps)
     - +7.9
     - not read
     - +11.2
     - 0
     - not run
     - not read
   * - lagoon_ddc-18-closure: tile trial, chain ends at pins, setup margin 30
     - 4c16180's parent (working tree)
     - ECO; 2.8 to 6.2 um chain ends, routed +21.4 ps, +33.2 after its ECO on the routed SPEF (kept)
     - +33.2
     - not read
     - +11.0
     - 0
     - not run
     - not read
   * - lagoon_ddc-18-closure: top ECO 1 on run 17's top, weak buffers barred
     - 4c16180's parent (working tree)
     - ECO on its own extraction; resizer on wire load models (dropped)
     - -68.8
     - not read
     - +8.1
     - 0
     - not run
     - not read
   * - lagoon_ddc-18-closure: top ECO 2 on run 17's top, global-route parasitics
     - 4c16180's parent (working tree)
     - ECO on its own extraction; hold 6.1 ps and two slew misses (kept, margins raised)
     - -0.0
     - not read
     - +6.1
     - 0
     - not run
     - not read
   * - lagoon_ddc-18-closure: power and area recovery, tile (release 1.5)
     - 4c16180, signed off at bcd7970
     - ECO; SIGNOFF PASS ddc_tile_lp (26 passed); all own targets met
     - +37.3
     - 0
     - +10.9
     - 0
     - 0 (drc pass)
     - 3,124.5
   * - lagoon_ddc-18-closure: first top ECO of the clean build
     - 4c16180
     - ECO; SIGNOFF FAIL (routing, drc, lvs: the ECO's extraction dropped the router's patches; hold -4.4 ps open)
     - +7.0 (ECO's extraction)
     - not read
     - -4.4
     - 0
     - fail
     - not read
   * - lagoon_ddc-18-closure: second ECO rounds on that top
     - e66a435, 52d0e62, ee13ef2
     - RSZ-0074 twice, then guide mismatches in detailed routing (stopped)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - lagoon_ddc-18-closure: power and area recovery, top (release 1.5)
     - ECO at 84688b2, signed off at bcd7970
     - ECO; SIGNOFF PASS lagoon_ddc_lp (28 passed); 1,379 hold cells; 84.27 mW
     - +1.2
     - 0
     - +8.1
     - 0
     - 0 (drc pass)
     - 4,087.1
   * - lagoon_ddc-18-closure: top trial on the trial tile's views
     - 4c16180's parent (working tree)
     - global route; -41.7 ps after the tree, +2.9 ps after the global route's repair, 1,342 hold cells; stopped in detailed routing when the clean build overtook it
     - +2.9
     - not read
     - not read
     - 0
     - not run
     - not read
   * - lagoon_ddc-19-repairs: 1.2 GHz grade, tile (release 1.6)
     - 1ecee9f, signed off at 87c5016
     - ECO; SIGNOFF PASS ddc_tile_1200 (26 passed), the databases of release 1.4 again
     - +10.5
     - 0
     - +10.7
     - 0
     - 0 (drc pass)
     - 3,166.6
   * - lagoon_ddc-19-repairs: 1.2 GHz grade, top (release 1.6)
     - 3e6a424, signed off at 87c5016
     - ECO; SIGNOFF PASS lagoon_ddc_1200 (28 passed); flat timing pass; 93.75 mW
     - +3.3
     - 0
     - +7.2
     - 0
     - 0 (drc pass)
     - 4,356.2
   * - lagoon_ddc-19-repairs: recovery, tile (release 1.6)
     - 1ecee9f, signed off at 2e54a16
     - ECO; SIGNOFF PASS ddc_tile_lp (26 passed), the databases of release 1.5 again
     - +37.3
     - 0
     - +10.9
     - 0
     - 0 (drc pass)
     - 3,124.5
   * - lagoon_ddc-19-repairs: recovery, first top ECO
     - 3e6a424, signed off at 87c5016
     - ECO; SIGNOFF FAIL (electrical: setup repair removed the repeater ahead of u_tile_0/scan_in[1], 174 ps at SS)
     - +5.1
     - 0
     - +8.7
     - 0
     - 0 (drc pass)
     - 4,248.3
   * - lagoon_ddc-19-repairs: recovery, second top ECO (no buffer removal, drivers followed)
     - 2e54a16
     - ECO; SIGNOFF FAIL (electrical: four tile inputs at 63 to 64 ps at TT)
     - +5.4
     - 0
     - +8.6
     - 0
     - 0 (drc pass)
     - 4,248.4
   * - lagoon_ddc-19-repairs: recovery, third top ECO (typical corner loaded)
     - 5e17506
     - ECO stopped with EST-0104 in repair_design (drivers resized after the global-route estimate); the tile flow's unexplained restart stopped too
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - lagoon_ddc-19-repairs: recovery, top (release 1.6)
     - 3e6a424, ECO at 4b59952
     - ECO with the typical corner; SIGNOFF PASS lagoon_ddc_lp (28 passed); 83.73 mW
     - +5.4
     - 0
     - +8.6
     - 0
     - 0 (drc pass)
     - 4,249.5
   * - lagoon_ddc-20-release-1.6-clean: 1.2 GHz grade, tile
     - 57ff72b
     - ECO; SIGNOFF PASS ddc_tile_1200 (26 passed; --release 28), every figure equal to run lagoon_ddc-19's
     - +10.5
     - 0
     - +10.7
     - 0
     - 0 (drc pass)
     - 3,166.6
   * - lagoon_ddc-20-release-1.6-clean: 1.2 GHz grade, top
     - 57ff72b
     - ECO; SIGNOFF PASS lagoon_ddc_1200 (28 passed; --release 30); flat timing pass; every figure equal to run lagoon_ddc-19's
     - +3.3
     - 0
     - +7.2
     - 0
     - 0 (drc pass)
     - 4,356.2
   * - lagoon_ddc-20-release-1.6-clean: recovery, tile
     - 57ff72b
     - ECO; SIGNOFF PASS ddc_tile_lp (26 passed; --release 28), every figure equal to run lagoon_ddc-19's
     - +37.3
     - 0
     - +10.9
     - 0
     - 0 (drc pass)
     - 3,124.5
   * - lagoon_ddc-20-release-1.6-clean: recovery, top
     - 57ff72b
     - ECO; SIGNOFF PASS lagoon_ddc_lp (28 passed; --release 30); flat timing pass; all 21 own targets met; every figure equal to run lagoon_ddc-19's
     - +5.4
     - 0
     - +8.6
     - 0
     - 0 (drc pass)
     - 4,249.5
