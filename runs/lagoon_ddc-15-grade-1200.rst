.. ===========================================================================
.. lagoon_ddc-15-grade-1200.rst : clean build of the 1.2 GHz grade
.. ===========================================================================

==================================================================
lagoon_ddc run 15: clean build of the 1.2 GHz grade
==================================================================

``make signoff-1200`` ran from a fresh clone of commit ee8adea into an
empty build folder, from 10:08 to 12:31, on 15 cores with pinned thread
counts. Its settings come from the trials of run lagoon_ddc-14. Both
levels were built to GDS with release 1.3's function, the grade's
``rec_fifo`` patch and the spare groups placed before the tree.

1 Steps
=======

The step times and peak memory (``build/steps_1200/steps.txt``) are
listed below.

.. code-block:: text

   grade-tile-flow      10:08:49 10:58:56    50.1 min   11.4 GB  exit 0
   grade-tile-views     10:58:56 11:01:17     2.4 min    0.7 GB  exit 0
   grade-tile-signoff   10:58:56 11:14:41    15.8 min    4.6 GB  exit 0
   grade-top-flow       11:01:17 12:16:34    75.3 min   18.3 GB  exit 0
   grade-level-targets  12:16:34 12:16:34     0.0 min    0.2 GB  exit 2
   grade-clock-report   12:16:34 12:17:31     0.9 min    1.3 GB  exit 0
   grade-port-hold      12:16:34 12:17:34     1.0 min    1.2 GB  exit 0
   grade-scan-in-fanout 12:17:34 12:17:38     0.1 min    0.3 GB  exit 0
   grade-spare-reports  12:17:31 12:17:40     0.1 min    0.4 GB  exit 0
   grade-scan-sim       12:16:34 12:20:04     3.5 min    2.2 GB  exit 0
   grade-top-signoff    12:16:34 12:30:50    14.3 min    7.8 GB  exit 2

The tile's ECO stopped once on DRT-1231 and routed in its second attempt,
as in the trial. The top's ECO found setup at -30.5 ps after routing and
met it with 16 swaps to LVT and repair:

.. code-block:: text

   [INFO FLW-0931] Routed top: worst setup -30.5 ps, worst hold 3.9 ps, setup TNS -71.6 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0948] After 16 swaps to LVT: worst setup -9.2 ps, worst hold 3.9 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0940] ECO detailed_route completed in attempt 1.

2 What failed, and the reruns
=============================

Two steps failed, and the make stopped before flat timing and the
hand-off views:

- The top's sign-off failed ``crossings``: the setup false path of the
  scan inputs outside shift makes sign-off take them as asynchronous in
  func, and no ``[[crossing]]`` named them (16 crossings, ``scan_in[15]``
  to ``u_tile_7.scan_in[1]`` and the rest). Every other check passed,
  timing, clocks, IR, DRC and LVS among them.
- Level targets looked for the tile's synthesis database in the 1.125 GHz
  grade's folder.

Commit 1b61473 lists the scan inputs as a static crossing in func, with
the fan-out check as its ground, and gives the level targets the grade's
database. The databases were not touched. In the same build folder, at
1b61473, the top's sign-off ran again with ``--record``, then the level
targets, flat timing and the hand-off views. A single ``make
signoff-1200`` at 1b61473 from an empty folder was not run.

3 Sign-off
==========

The verdicts are listed below. The ``--release`` runs ran in a clone of
1b61473 beside the lock, with the build folder of this run and the rows
that ``--record`` wrote.

.. code-block:: text

   SIGNOFF PASS ddc_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lagoon_ddc_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddc_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS lagoon_ddc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

The figures of both levels against the 1.125 GHz releases are in the
release notes, section 5 (``make grade-compare``).

4 Checks
========

Scan shift simulation passes on both levels (2 tile chains of 1,144 and
1,177 flops, 17 top chains of 103 to 1,518), the scan input fan-out check
and its self-test pass, the spare reports pass on both levels, the level
targets pass (SLVT 15.2% in the tile and 5.0% at the top), the clock report
finds every port register within its window, and the hand-off views are
15 of 15 in ``build/handoff_1200`` with both spare lists. Flat timing
passes with every view within 5.0 ps at 15,136 crossing checks:

.. code-block:: text

   mode   corner   flat setup    flat hold    top setup     top hold
   func   SS              2.7         30.6          2.4         21.1
   func   FF            173.4          0.1        173.7          0.4
   shift  SS            455.1         30.6        455.1         21.1
   shift  FF            620.5          0.1        620.5          0.4

The top's hold at FF is +0.3 ps at sign-off and +0.1 ps flat, a thin
margin against the top ECO's hold margin of 2 ps.

5 Pictures
==========

The routed tile and top of the grade, from their GDS with the spare groups
marked (``scripts/layout_png.py``), are below.

.. image:: ../doc/grade_tile.png

.. image:: ../doc/grade_top.png
