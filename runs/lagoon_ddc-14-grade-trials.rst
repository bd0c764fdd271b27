.. ===========================================================================
.. lagoon_ddc-14-grade-trials.rst : trials of the 1.2 GHz grade
.. ===========================================================================

==================================================================
lagoon_ddc run 14: trials of the 1.2 GHz grade
==================================================================

The 1.2 GHz grade (specification, section 15) builds both levels from
release 1.3's sources at 833 ps. This run holds its probe and the trials
that set its settings, each judged at placement or after the clock tree
before any detailed routing of the idea. The grade's clean build is run
lagoon_ddc-15.

Machine: 15 cores, 47 GB, no swap. Trials ran on 4 to 8 threads beside
each other. Commits: 1f3348d (lock) to ee8adea. The top's trials used
release 1.2's tile views (``abstract_spares`` of the clean build of run
lagoon_ddc-13), since the grade's tile was not yet routed.

1 Starting gap
==============

``make grade-probe`` times release 1.2's signed-off tile and release
1.3's top with the grade's SDCs and sign-off's parasitics. It first
reproduces sign-off's figures at 889 ps: setup +27.709 / hold +9.909 ps
(tile) and +0.228 / +6.721 ps (top), each to 0.000 ps. A first version
missed the top's setup by 2.4 ps, because it read the SPEF without the
file's own divider, so 184 clock buffers whose names hold a ``/`` lost
their wires. At 833 ps the tile reads -28.3 ps (38 endpoints, F1 at its
worst) and the top -47.0 ps (252 endpoints). The groups are in section
15.2 of the specification. ``make grade-probe-selftest`` sees the probe
fail without the top's SPEF.

2 Tile
======

The tile's first placement at 833 ps, without spare groups, met the
placement judge with room:

.. code-block:: text

   cells                        21207
   utilization                  56.5%
   SLVT share                   16.3% (at most 32%)
   setup WNS, WC                67.0 ps
   K   +78.0   F1  +71.7   F2 +152.9   F3 +107.1   U1 +335.7   U2 +206.4   U3 +208.8

After the tree and global routing the flow read +7.5 ps with no overflow
(worst 8 um square at 100% of one layer, 0 over capacity). Routed with the
spare groups, the tile read -11.4 ps before its ECO, at six F1 endpoints,
and the ECO's repair met setup with three resized cells:

.. code-block:: text

   [INFO FLW-0920] before  setup   -11.4 ps, hold     7.5 ps, slew 0, capacitance 0
       final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    3.888 |        0.0 |        0.0 |      0 | u_filter.f1_rows\[324\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.

The ECO's detailed routing then stopped three times with DRT-1231 on
``u_lms.payload_f3[65]$_DFF_P_/D``, a pin of a net it had not touched.
The tile's ECO script looked for the pin in the error text, which names
none, so it removed no wire and gave up. The grade's copy of the script
reads the pins from its log, as the top's does, and removes their nets'
wires before each new attempt (commit ee8adea). On the trial's routed
tile the first attempt stopped again on that pin, in the router's third
pass, and the second, with ``u_lms.payload_f2[65]`` unrouted, completed:

.. code-block:: text

   [WARNING FLW-0924] DRT-1231 on attempt 1: rerouting 1 more nets (u_lms.payload_f2\[65\]).
   [INFO FLW-0920] after   setup     3.9 ps, hold    10.6 ps, slew 0, capacitance 0

The tile's synthesis at 833 ps gave the same netlist as at 889 ps
(22,090 cells), so the gain over the probe comes from placement and repair
at 833 ps.

3 Top
=====

The trials of the top, in order, are listed below. Each was judged at
placement (ideal clocks) or after the tree (propagated clocks, placement
parasitics), in flow mode.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Trial
     - Change
     - Result
     - Cause and next step
   * - a
     - the 1.125 GHz settings at 833 ps, no spare groups
     - placed: -72.4 ps at ``u_rec_fifo.rec_data[60]`` from ``rec_ready``; every other group positive
     - five gates of pop logic on LVT and RVT behind a 445 ps port budget; SLVT opened
   * - b
     - SLVT open, spare groups placed (75 groups, 1,500 cells, widest spread 22.6 um)
     - placed: -19.8 ps at ``rec_data[50]``, TNS -471 ps; within the judge of -41.7 ps
     - tree built next
   * - c
     - tree and repair of b
     - -85.7 ps at the slot gates' enable, -28.3 ps at ``queue_write``, -12.3 ps at ``rec_data``, all from ``rec_ready``; -10.0 ps from ``scan_in`` into ``u_tile_4``
     - a slot gate sits about 150 ps of gated tree ahead of its registers, while the budget counts from the mean arrival; scan inputs: setup false path outside shift
   * - d
     - slot branches trimmed 100 ps late, the output register's 60 ps
     - gates met, ``queue_write`` -21.6 ps; the output register 608.6 ps against a mean of 521.5 ps; 3,819 hold buffers
     - 87.1 ps from the mean breaks sign-off's port register window of 41.7 ps (design review G2); trims dropped
   * - e
     - the grade's RTL patch of ``rec_fifo`` (specification, section 1), no trims
     - 0 setup and hold violations after the tree; 4,035 hold buffers
     - the clean build

The patched sources passed sign-off's ``lock``, ``design``, ``bench``
(16 items), ``coverage`` and ``mutants`` on ``lagoon_ddc_1200`` before the
clean build (commit 720548f's sources, the same patch as ee8adea).

4 What failed or was not run
============================

- The probe's first version did not reproduce the top's setup figure
  (section 1); the fixed version does.
- The tile's ECO stopped on DRT-1231 three times in the trial (section 2).
  The fix was then tried on the trial's routed tile beside the clean
  build, where it completed on the second attempt.
- Trial d's late trims met the slot gates but broke the port register
  window and left ``queue_write`` short, so they are not in the grade.
- No trial of the top was routed: the clean build is the first routed
  top of the grade.
- A first clean build at commit 720548f was stopped after six minutes,
  when the tile's ECO fix was found wanting; the clean build restarted
  at ee8adea from an empty folder.
