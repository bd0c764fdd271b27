.. ===========================================================================
.. lagoon_ddc-12-spares.rst : spare-cell groups in both levels
.. ===========================================================================

==================================================
lagoon_ddc run 12: spare-cell groups in both levels
==================================================

Release 1.2 puts groups of spare cells into the base layers of the tile
and the top, so that a later fix can be made in the metal layers alone.
Each level is an ECO on its routed release database: the tile on release
1.0's (``make spares-tile-eco``), the top on release 1.1's with the new
tiles (``make spares-top-eco``). The group's content and the grids are
derived in section 14 of the specification. The configurations
``signoff/ddc_tile_spares.toml`` and ``signoff/lagoon_ddc_spares.toml``
include each level's locked limits and add a ``[frozen]`` table whose
start is the release database.

Machine: 15 cores, 47 GB, no swap. The run shares the machine with the
rebuild of releases 1.0 and 1.1 (recorded in run lagoon_ddc-11's record)
until 00:37. The ECO runs on 4 threads for the tile and 8 for the top.

1 The ECO
=========

``eco/spares/wire_map.py`` first lists, for each row of the routed
database, the x ranges that other nets' M2 wires take on each of the six
M2 tracks between the rails, and the origins at which the scan flop's own
M2 would meet such a wire. ``eco/spares/spares.tcl`` then takes the
fillers out, keeps clear of the M5 straps' via stacks, and places each
group as four runs of abutting cells: each flop with a TIELO, and the
gates in two runs with a TIELO in the middle. A run goes where its sites
are free with a site to spare at each end and, within 10 um of its point,
where one M2 track over the whole run is free, so that the tie wire need
not cross another net's wire. The spare inputs are tied to their run's
TIELO, the supplies are connected, and cells and tie nets are marked
dont-touch. The fillers go back, and ``eco/spares/route.tcl`` routes the
tie nets on the database with the clock nets' rules set aside, as in the
REC_HIGH ECO. ORFS's final report and GDS merge follow.

.. code-block:: text

   tile  [INFO FLW-0972] 20 of 5 x 4 grid points of 16.157 x 16.2 um from (9.158, 9.18) serve cells.
   tile  [INFO FLW-0975] Placed 400 spare cells in 20 groups, the farthest run 33.26 um from its point.
   tile  [INFO DRT-0199]   Number of violations = 103.   (first pass; 0 at the end)
   top   [INFO FLW-0972] 75 of 25 x 3 grid points of 15 x 25 um from (1.9, 76) serve cells.
   top   [INFO FLW-0975] Placed 1500 spare cells in 75 groups, the farthest run 23.16 um from its point.
   top   [INFO DRT-0199]   Number of violations = 138.   (first pass; 0 at the end)

The pictures show the spares (filled red) and each group's box (red
outline) over the rows (grey), made by ``make spares-png`` from each
level's GDS and spare-cell list. In the tile, runs that found no free
track near their point spread some groups over up to 22.8 x 30.0 um; the
top's spine has room, and its groups stay within 10.1 x 11.9 um.

.. image:: ../doc/spares_tile.png

.. image:: ../doc/spares_top.png

2 What failed on the way
========================

Four trials on release 1.0's tile came before the settled ECO.

* Cells in free sites alone, tie nets routed on the database: 297
  violations after the router's first pass, 148 of them shorts, 86 of
  those between another net's wire and a spare cell's own shapes (the
  scan flop has M2 in its pins and obstructions). ``check_placement``
  then found 39 cells off the site grid, because a strap keep-out ends
  off the grid. Both are fixed: the flop's M2 keep-outs, and free edges
  rounded to the site grid.
* Every other net turned into a special (fixed) net in a scratch copy, so
  that the router could move none of them, and the tie wires copied back:
  25 violations stayed that the router could not repair, its iterations
  and end took 12 minutes, and the session crashed (segmentation fault)
  when it ended. The scratch copy was dropped.
* ``global_connect`` skipped the dont-touch spares (ODB-0383), so they had
  no supplies; they are now connected before they are marked.
* Cells kept from under any M2 wire: groups up to 41 um from their
  points. Runs with one free track, and only within 10 um of the point,
  are the settled rule.
* A 4 x 4 tile grid left 12 cells up to 21.7 um from a group (spare report
  on the first full tile); the grid is now 5 x 4.

3 Results
=========

Both configurations were run by ``make signoff-spares-steps`` at commit
9992627 in the build folder of run lagoon_ddc-11's rebuild, which holds
releases 1.0 and 1.1 from commit 9bfb4b4. The figures against each start
are below.

=====================================  ================  ================  ================  ================
Figure                                 Tile, 1.0         Tile, spares      Top, 1.1          Top, spares
=====================================  ================  ================  ================  ================
Verdict                                SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      TOPVERDICT
Setup, SS                              +27.6 ps          +27.7 ps          +0.2 ps           TOPSETUP
Hold, FF                               +9.9 ps           +9.9 ps           +6.7 ps           TOPHOLD
IR drop                                0.21%             0.21%             1.55%             TOPIR
Power, workload at TT                  2.176 mW          2.176 mW          90.9 mW           TOPPOWER
Leakage in that power                  55.1 uW           55.4 uW           TOPLEAK0          TOPLEAK
Cell area                              3,108.3 um2       3,145.9 um2       4,127.1 um2       TOPAREA
Clock skew, SS                         33.8 ps           33.6 ps           51.1 ps           TOPSKEW
Frozen: cells added / removed          not applicable    380 / 0           not applicable    TOPADDED
Frozen: cells moved / resized          not applicable    0 / 0             not applicable    TOPMOVED
Frozen: nets rerouted                  not applicable    190               not applicable    TOPREROUTED
Flat timing, setup / hold              not applicable    not applicable    +8.8 / +8.9 ps    TOPFLAT
=====================================  ================  ================  ================  ================

``frozen`` keeps ports, pins, pin order, outline, placement, netlist,
logic and clock tree on both levels, with the spares left out by name
(``except = ["spare_*"]``), and M8, V8 and M9 on the top. It counts fewer
cells added than the ECO placed (380 of 400 in the tile) and more nets
rerouted than the ECO's own count: ``make spares-rerouted`` finds 50 nets
of release 1.0's tile and 60 of release 1.1's top whose wires the router
moved for a tie net, on M2 to M6, besides the 80 and 300 new tie nets.
Among them is one clock net on each level (``clknet_leaf_11_u_filter.f1_clock``
in the tile, ``clock_trim_254_net`` at the top), rerouted while its rule
was set aside. ``make spares-ndr-spacing`` counts the new shapes closer
than a clock rule's spacing: 10 in the tile and 7 at the top, none closer
than the kit's spacing.

The tile's setup and hold are at least the start's. The new tile views
have the same LEF, and their timing values differ from release 1.0's by
at most 0.64 ps.

The spare report (``make spares-reports``) passes on both levels:

.. code-block:: text

   ddc_tile    400 spares for 22524 placed cells, a share of 1.78%
               reach: worst 16.69 um, mean 3.23 um; limit 20.0 um
               spares' TT leakage 306.0 nW of the level's 73092.3 nW, 0.42%
   lagoon_ddc  1500 spares for 27726 placed cells, a share of 5.41%
               reach: worst 18.93 um, mean 5.60 um; limit 20.0 um
               spares' TT leakage 1147.5 nW of the level's 28024.2 nW, 4.09%

The leakage is the kit's state-independent ``leakage_power`` of each
cell, since its TT libraries carry no ``cell_leakage_power``. ``make
spares-report-selftest`` saw the report fail on the tile with group g14
taken out and with one flop input left untied.

The scan shift simulation passes both levels with the spare flops counted
apart (40 in the tile, 150 at the top; every other scan flop on a chain),
the level targets pass, and the clock report reads 51.1 ps of skew at SS
(release 1.1: 51.1 ps).

4 Steps
=======

.. code-block:: text

STEPS

The first ``spares-scan-sim`` and ``spares-ndr-spacing`` steps failed:
the scan simulation counted the spare flops as flops off a chain, and the
spacing probe was handed a path joined twice. Commit 7f72259 fixed both,
and both targets ran again by hand after the steps (results above).

5 Not run or open
=================

* A single ``make signoff-spares`` from an empty build folder was not run:
  the steps above ran on the rebuild of run lagoon_ddc-11, at later
  commits, in the same folder.
* The router moved the wires of 50 nets in the tile and 60 at the top for
  the tie nets, one clock net on each level among them, so "only the tie
  nets are routed" is not met. The moved clock wires keep only the kit's
  spacing.
* In the tile some groups spread over up to 30 um, where no free track
  was found near the point; the reach rule is measured to the group's
  box and passes.
