.. ===========================================================================
.. lagoon_ddc-20-release-1.6-clean.rst : release 1.6's clean run at one commit
.. ===========================================================================

=====================================================================
lagoon_ddc run 20: release 1.6's clean run at one commit
=====================================================================

``make signoff-lp`` and ``make signoff-1200`` ran side by side from one
fresh clone of commit 57ff72b into one empty build folder, from 18:34 to
20:51, with the steps' pinned thread counts (12 for each level's flow).
Commit 57ff72b changes only documents after release 1.6's build of record
(run lagoon_ddc-19), which was made in one folder across several commits.
Its only flow input changed since that build is a comment in the
recovery's top ECO script (commit 344c778), so that ECO stage ran again.

1 Steps
=======

Every step of both builds exited 0 at the first try
(``build/steps_lp/steps.txt`` and ``build/steps_1200/steps.txt``):

.. code-block:: text

   grade-tile-flow      18:34:15 19:11:35    37.3 min   10.8 GB  exit 0   (recovery)
   grade-tile-signoff   19:11:35 19:24:39    13.1 min    4.6 GB  exit 0
   grade-top-flow       19:13:16 20:16:01    62.8 min   17.1 GB  exit 0
   grade-top-signoff    20:16:03 20:33:54    17.9 min    7.3 GB  exit 0
   grade-flat-timing    20:33:54 20:40:53     7.0 min    2.5 GB  exit 0
   lp-targets           20:40:53 20:41:03     0.2 min    0.2 GB  exit 0
   signoff-lp: peak memory in use 30.8 GB

   grade-tile-flow      18:34:17 19:23:31    49.2 min   11.3 GB  exit 0   (1.2 GHz)
   grade-tile-signoff   19:23:31 19:36:51    13.3 min    4.6 GB  exit 0
   grade-top-flow       19:25:12 20:28:52    63.7 min   15.8 GB  exit 0
   grade-top-signoff    20:28:55 20:43:53    15.0 min    7.5 GB  exit 0
   grade-flat-timing    20:43:53 20:50:45     6.9 min    2.5 GB  exit 0
   signoff-1200: peak memory in use 31.1 GB

The other steps (source copy, four-state simulation, top synthesis, tile
views, scan shift simulations, level targets, clock report, port hold,
spare reports, scan input fan-out, pin paths, power breakdown, hold-cell
census, hand-off) each took under five minutes and exited 0.

2 Against run lagoon_ddc-19
===========================

All four sign-off runs pass:

.. code-block:: text

   SIGNOFF PASS ddc_tile_lp: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lagoon_ddc_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddc_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lagoon_ddc_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure of the four reports was compared with run lagoon_ddc-19's
(95 figures of each tile, 104 of each top), and every check's status. All
figures are equal but the RTL simulation's run time
(``rtl_simulation_s``: 8.9 and 6.8 s for ``ddc_tile_lp``, 6.6 and 6.0 s
for ``lagoon_ddc_lp``, 8.2 and 6.4 s for ``ddc_tile_1200``, 9.0 and 6.5 s
for ``lagoon_ddc_1200``), and every check has the same status.
``--record`` left ``runs/signoff.csv`` unchanged. The files differ from
run lagoon_ddc-19's only in the build folder's path, which the synthesis
netlist carries in its source attributes.

The project's checks of the recovery give the same lines as the steps of
run lagoon_ddc-19 that were run by their own targets, paths aside: flat
timing passes with every view within 5.0 ps at 15,168 crossing checks,
``make lp-targets`` meets all 21 targets, the level targets pass, and the
scan shift simulation of the top passes (17 chains of 104 to 1,598
flops). Those of the 1.2 GHz grade give the same lines as in run
lagoon_ddc-19, with flat timing at 15,136 crossing checks. The tile flows
ran here where run lagoon_ddc-19 reused the tiles' databases, and their
spare placement and tile scan shift simulation (2 chains of 1,123 to 1,241
flops in the recovery) pass.

3 Release runs
==============

``signoff run --release`` ran on this build from a clone of 57ff72b
beside the lock, for all four configurations, and passes on each:

.. code-block:: text

   SIGNOFF PASS ddc_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lagoon_ddc_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lagoon_ddc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Local continuous integration (``.ci/run`` on a fresh clone with an empty
``HOME``) passed 26 of 26 steps at 57ff72b in 14.0 minutes.

Release 1.6's figures therefore come out of one ``make signoff-lp`` and
one ``make signoff-1200`` at a single commit, from an empty folder, with
no step run again. The restart of the recovery's tile flow from synthesis
at 5e17506 in run lagoon_ddc-19 did not recur; its cause is still not
known.
