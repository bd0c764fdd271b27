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
