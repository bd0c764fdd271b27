.. ===========================================================================
.. lagoon_ddc-12-spares.rst : spare-cell groups in both levels
.. ===========================================================================

===================================================
lagoon_ddc run 12: spare-cell groups in both levels
===================================================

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
Verdict                                SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup, SS                              +27.6 ps          +27.7 ps          +0.2 ps           +2.4 ps
Hold, FF                               +9.9 ps           +9.9 ps           +6.7 ps           +6.7 ps
IR drop                                0.21%             0.21%             1.55%             1.55%
Power, workload at TT                  2.176 mW          2.176 mW          90.9 mW           90.9 mW
Leakage in that power                  55.1 uW           55.4 uW           1,313.9 uW          1,314.9 uW
Cell area                              3,108.3 um2       3,145.9 um2       4,127.1 um2       4,268.2 um2
Clock skew, SS                         33.8 ps           33.6 ps           51.1 ps           51.1 ps
Frozen: cells added / removed          not applicable    380 / 0           not applicable    1,425 / 0
Frozen: cells moved / resized          not applicable    0 / 0             not applicable    0 / 0
Frozen: nets rerouted                  not applicable    190               not applicable    363
Flat timing, setup / hold              not applicable    not applicable    +8.8 / +8.9 ps    +8.8 / +8.9 ps
=====================================  ================  ================  ================  ================

``frozen`` keeps ports, pins, pin order, outline, placement, netlist,
logic and clock tree on both levels, with the spares left out by name
(``except = ["spare_*"]``), and M8, V8 and M9 on the top. It counts fewer
cells added than the ECO placed (380 of 400 in the tile) and more nets
rerouted than the ECO's own count: ``make spares-rerouted`` (run by hand after the
steps) finds 50 nets
of release 1.0's tile and 60 of release 1.1's top whose wires the router
moved for a tie net, on M2 to M6, besides the 80 and 300 new tie nets.
Among them is one clock net on each level (``clknet_leaf_11_u_filter.f1_clock``
in the tile, ``clock_trim_254_net`` at the top), rerouted while its rule
was set aside. ``make spares-ndr-spacing`` counts the new shapes closer
than a clock rule's spacing: 10 in the tile and 7 at the top, none closer
than the kit's spacing.

Both levels' setup and hold are at least their start's. The top's worst
setup path is release 1.1's (``scan_in[1]`` into ``u_tile_0``) with the
same cells and wires; the 2.2 ps come from the input arrival that
sign-off derives at the port (0.8924 to 0.8903 ns). Flat timing with the
new tiles passes (setup +8.8 ps, hold +8.9 ps, every view within 5 ps at
15,168 crossing checks), on the two sign-off runs' extractions. The new
tile views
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

   spares-tile-eco      00:39:07 00:49:50    10.7 min    7.2 GB  exit 0
   spares-tile-views    00:49:50 00:51:24     1.6 min    0.7 GB  exit 0
   spares-top-eco       00:51:24 00:53:22     2.0 min    1.5 GB  exit 0
   spares-level-targets 00:53:22 00:53:25     0.1 min    0.4 GB  exit 0
   spares-scan-sim      00:53:22 00:53:27     0.1 min    0.2 GB  exit 2
   spares-ndr-spacing   00:53:27 00:53:27     0.0 min    0.1 GB  exit 2
   spares-reports       00:53:25 00:53:35     0.2 min    0.3 GB  exit 0
   spares-clock-report  00:53:22 00:54:10     0.8 min    1.1 GB  exit 0
   spares-tile-signoff  00:49:50 01:01:37    11.8 min    4.6 GB  exit 0
   spares-top-signoff   01:01:37 01:17:31    15.9 min    8.1 GB  exit 0
   spares-handoff       01:17:31 01:20:52     3.4 min    1.0 GB  exit 0
   spares-flat-timing   01:17:31 01:25:20     7.8 min    2.5 GB  exit 0

The top's ECO stage itself was made before the steps, by ``make
spares-top-eco`` at commit 82ed4ab from 00:16 (placement 1 min, routing
14.4 min on 8 threads, from 00:20 to 00:34). Its inputs' content was the
same at 9992627, so the step kept it and made only the final report and
the GDS with the new tile. That earlier make then went on to rebuild the
tile on the 4 x 4 grid of its commit, and was stopped.

The run took 46 min, with peak memory in use 20.7 GB (with the release
runs of section 5 beside it from 01:04). The make ended with exit 2,
because the first ``spares-scan-sim`` and ``spares-ndr-spacing`` steps
failed:
the scan simulation counted the spare flops as flops off a chain, and the
spacing probe was handed a path joined twice. Commit 7f72259 fixed both,
and both targets ran again by hand after the steps (results above).

5 Release runs
==============

``signoff run --release`` ran on both spare configurations in a clone of
commit 29c5185 (both ``--record`` rows committed) beside the
specification's locked limits, with its build folder linked to this
run's, so the lock and the record were compared:

.. code-block:: text

   SIGNOFF PASS ddc_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lagoon_ddc_spares: 31 passed; not applicable: antenna, rebuilt, faults

An earlier ``--release`` run of the tile at commit 2c8f0eb, before the
top's row was recorded, passed the same way.

After the release commit, ``make spares-rerouted``, ``make spares-png``
and ``make spares-report-selftest`` on the top (the report refused the top with one
group taken out and with one input untied) ran at commit e875acf on the
same databases. The hand-off folder ``build/handoff_spares`` holds all 15
views (``handoff: 0 of 15 views missing or empty``) and both spare-cell
lists.

A review of the change then merged the scripts' wire-shape walks into
``scripts/odb_wires.py``, made the spare picture an option of
``scripts/layout_png.py`` and simplified the interval code of
``spares.tcl``. On the same databases at the review's commit,
``wire_map.py`` wrote the same maps byte for byte on both levels,
``spares.tcl`` placed and tied the same 400 and 1,500 spares, the probes
gave the same counts (50 and 60 nets rerouted, 10 and 7 shapes closer
than a clock rule's spacing, 121 for the REC_HIGH ECO), ``make
rec-high-east-end-png`` wrote its picture byte for byte, and ``make
spares-png`` wrote the two pictures committed with the review (thinner
rails and without M7, so that the groups show).

6 Not run or open
=================

* A single ``make signoff-spares`` from an empty build folder was not run
  for the release: the steps above ran on the rebuild of run
  lagoon_ddc-11, at later commits, in the same folder. It ran later, at
  commit 5517274, and gave every figure again (section 7).
* The router moved the wires of 50 nets in the tile and 60 at the top for
  the tie nets, one clock net on each level among them, so "only the tie
  nets are routed" is not met. The moved clock wires keep only the kit's
  spacing.
* In the tile some groups spread over up to 30 um, where no free track
  was found near the point; the reach rule is measured to the group's
  box and passes.

7 Clean rebuild
===============

``make signoff-spares`` ran once from an empty build folder, in a fresh
clone of commit 5517274 (release 1.2's landing commit) with ``build``
linked to a new folder, from 02:23 to 06:21. Every thread count is the
one the steps pin. The machine carried the development trials of run
lagoon_ddc-13 beside it, on 4 to 6 threads, and from 06:13 that run's
steps on this build. Each step's time and peak
memory are listed below.

.. code-block:: text

   xprop-sim            02:23:34 02:23:39     0.1 min    0.2 GB  exit 0
   top-synth            02:23:34 02:23:57     0.4 min    0.3 GB  exit 0
   tile-flow            02:23:34 03:00:41    37.1 min   11.2 GB  exit 0
   tile-scan-sim        03:00:41 03:01:09     0.5 min    0.4 GB  exit 0
   tile-views           03:00:41 03:02:13     1.5 min    0.7 GB  exit 0
   tile-signoff         03:00:41 03:12:29    11.8 min    4.6 GB  exit 0
   top-flow             03:02:13 04:06:27    64.2 min   15.4 GB  exit 0
   level-targets        04:06:27 04:06:30     0.1 min    0.4 GB  exit 0
   clock-report         04:06:27 04:07:48     1.4 min    1.1 GB  exit 0
   port-hold            04:06:27 04:07:54     1.4 min    1.0 GB  exit 0
   top-scan-sim         04:06:27 04:11:09     4.7 min    2.1 GB  exit 0
   top-signoff          04:06:30 04:25:10    18.7 min    7.4 GB  exit 0
   handoff              04:25:10 04:28:33     3.4 min    1.0 GB  exit 0
   flat-timing          04:25:10 04:32:52     7.7 min    2.5 GB  exit 0
   rec-high-eco         04:32:52 04:51:29    18.6 min   15.2 GB  exit 0
   rec-high-level-targets 04:51:29 04:51:34   0.1 min    0.4 GB  exit 0
   rec-high-ndr-spacing 04:51:34 04:52:14     0.7 min    1.0 GB  exit 0
   rec-high-clock-report 04:51:29 04:52:21    0.9 min    1.1 GB  exit 0
   rec-high-leaf-report 04:51:29 04:52:50     1.4 min    1.0 GB  exit 0
   rec-high-scan-sim    04:51:29 04:55:17     3.8 min    2.1 GB  exit 0
   rec-high-signoff     04:52:14 05:12:44    20.5 min    8.3 GB  exit 0
   rec-high-handoff     05:12:44 05:15:07     2.4 min    1.0 GB  exit 0
   rec-high-flat-timing 05:12:44 05:20:49     8.1 min    2.5 GB  exit 0
   spares-tile-eco      05:20:49 05:31:51    11.0 min    7.2 GB  exit 0
   spares-tile-views    05:31:51 05:33:36     1.8 min    0.7 GB  exit 0
   spares-tile-signoff  05:31:51 05:44:44    12.9 min    4.6 GB  exit 0
   spares-top-eco       05:33:36 05:50:39    17.1 min   14.7 GB  exit 0
   spares-level-targets 05:50:39 05:50:42     0.1 min    0.4 GB  exit 0
   spares-reports       05:50:42 05:50:51     0.1 min    0.3 GB  exit 0
   spares-clock-report  05:50:39 05:52:04     1.4 min    1.1 GB  exit 0
   spares-ndr-spacing   05:50:51 05:52:14     1.4 min    1.1 GB  exit 0
   spares-rerouted      05:52:04 05:52:41     0.6 min    0.3 GB  exit 0
   spares-scan-sim      05:50:39 05:55:58     5.3 min    2.1 GB  exit 0
   spares-top-signoff   05:50:39 06:12:40    22.0 min    8.1 GB  exit 0
   spares-handoff       06:12:40 06:16:28     3.8 min    1.0 GB  exit 0
   spares-flat-timing   06:12:40 06:21:01     8.3 min    2.5 GB  exit 0

The serial path took 2 h 57 min to release 1.1 and 60 min more for the
spares, with peak memory in use of 34.8, 22.2 and 27.5 GB in the three
parts (release 1.0, release 1.1, the spares). Every figure of releases
1.0, 1.1 and 1.2 came out
again. The four ``--record`` runs left ``runs/signoff.csv`` unchanged,
and the sign-off figures compared by hand with this record's section 3
are equal:

===================================  ==============  ==============
Figure                               Tile            Top
===================================  ==============  ==============
Verdict                              SIGNOFF PASS    SIGNOFF PASS
Setup, SS                            +27.7 ps        +2.4 ps
Hold, FF                             +9.9 ps         +6.7 ps
Frozen: cells added, nets rerouted   380, 190        1,425, 363
Nets of the start moved (probe)      50              60
New shapes closer than a clock rule  10              7
Reach, worst                         16.69 um        18.93 um
IR drop                              0.21%           1.55%
Power, workload at TT                2.176 mW        90.87 mW
===================================  ==============  ==============

The scan shift simulation, level targets, clock report (51.1 ps of skew at
SS), spare reports, hand-off views (15 of 15) and flat timing with the new
tiles (+8.8 / +8.9 ps, every view within 5 ps) pass again. Release 1.0
gave +1.5 / +6.7 ps at the top and release 1.1 +0.2 / +6.7 ps with 236
cells added, 29 resized and 883 nets rerouted, as recorded. This build
holds the start of release 1.3 (run lagoon_ddc-13).

