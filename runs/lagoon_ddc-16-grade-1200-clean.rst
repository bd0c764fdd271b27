.. ===========================================================================
.. lagoon_ddc-16-grade-1200-clean.rst : release 1.4's clean run at its landing commit
.. ===========================================================================

==================================================================
lagoon_ddc run 16: release 1.4's clean run at its landing commit
==================================================================

``make signoff-1200`` ran from a fresh clone of commit 716593f, release
1.4's landing commit, into an empty build folder of its own, from 15:11 to
18:29, with the steps' pinned thread counts (12 for each level's flow).
The machine was shared with the power and area recovery's trials and
clean build, so the steps took longer than in run lagoon_ddc-15. No input
of the grade changed between 1b61473 and 716593f.

1 Steps
=======

Every step exited 0 (``build/steps_1200/steps.txt``):

.. code-block:: text

   grade-tile-flow      15:11:08 16:04:35    53.5 min   11.4 GB  exit 0
   grade-tile-views     16:04:35 16:06:21     1.8 min    0.7 GB  exit 0
   grade-tile-signoff   16:04:35 16:18:21    13.8 min    4.6 GB  exit 0
   grade-top-flow       16:06:21 17:45:18    99.0 min   18.1 GB  exit 0
   grade-level-targets  17:45:18 17:45:22     0.1 min    0.4 GB  exit 0
   grade-port-hold      17:45:18 17:48:19     3.0 min    1.2 GB  exit 0
   grade-clock-report   17:45:18 17:48:19     3.0 min    1.3 GB  exit 0
   grade-scan-in-fanout 17:48:19 17:48:30     0.2 min    0.3 GB  exit 0
   grade-spare-reports  17:48:19 17:48:46     0.5 min    0.4 GB  exit 0
   grade-scan-sim       17:45:18 17:55:06     9.8 min    2.2 GB  exit 0
   grade-top-signoff    17:45:22 18:20:04    34.7 min    7.2 GB  exit 0
   grade-handoff        18:20:04 18:24:29     4.4 min    1.2 GB  exit 0
   grade-flat-timing    18:20:04 18:29:16     9.2 min    2.5 GB  exit 0
   signoff-1200: peak memory in use 37.2 GB

2 Against run lagoon_ddc-15
===========================

Both sign-off runs pass:

.. code-block:: text

   SIGNOFF PASS ddc_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lagoon_ddc_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure of both reports was compared with run lagoon_ddc-15's (95
figures of the tile, 104 of the top), and every check's status. All
figures are equal but the RTL simulation's run time (``rtl_simulation_s``,
7.6 and 8.3 s in the tile, 10.1 and 7.2 s at the top), and every check
has the same status. ``--record`` left ``runs/signoff.csv`` unchanged. The
project's checks give the same lines as in run lagoon_ddc-15, paths and
times aside: clock report, port hold, scan shift simulation of the tile
(2 chains of 1,144 to 1,177 flops) and the top (17 chains of 103 to 1,518
flops), four-state simulation, spare reports and the scan input fan-out
proof with its self-test. Flat timing reads the same results at all four
mode and corner runs (setup +2.7 ps at SS and hold +0.1 ps at FF) and
passes, with every view within 5.0 ps at 15,136 crossing checks. The level
targets, which run lagoon_ddc-15 had to rerun after its path fix, passed
at the first try (SLVT 15.2% and 5.0%). The hand-off folder holds the
views of both levels.

Release 1.4's figures therefore come out of one ``make signoff-1200`` at
its landing commit, from an empty folder, with no step run again.
