.. ===========================================================================
.. lagoon_ddc-17-recovery.rst : trials and clean build of the recovery
.. ===========================================================================

==================================================================
lagoon_ddc run 17: power and area recovery, trials and clean build
==================================================================

The recovery (specification, section 16) was judged on trials after the
tree, then built by one ``make signoff-lp`` from a fresh clone of commit
9c130a1 into an empty build folder, from 16:12 to 19:15, beside run
lagoon_ddc-16 on the same 15 cores. The tile gives SIGNOFF PASS and
``--release`` passes on it. The top misses setup at SS by 69.4 ps on one
scan input and is not signed off.

1 Trials after the tree
=======================

Both levels were taken to the clock tree in the development build, the top
on release 1.3's tile views. Hold cells are counted on the database
(``holdN`` and ``eco_*hold_N``).

=====================================  ==========  =========  ==========================================
Trial                                  Hold cells  Setup ps   Outcome
=====================================  ==========  =========  ==========================================
Release 1.3's tile after the tree      946                    start
Tile, chains by branch, HB cells       418         met        kept
Release 1.3's top after the tree       3,780       +3.3       start
Top 1, SRAM gates, margin 10           1,280       -51.0      ``rec_ready`` to the slot gates' enable
                                                              through seven stages
Top 2, with the ``rec_fifo`` hunks     1,291       +0.6       gated SRAMs' clock from an ICGx1 at 141 ps
                                                              slew (FF); column shift held back
Top 3, gate beside the macro, BUFx12   1,309       +2.3       kept; both gated SRAMs within 1.4 ps of
                                                              their target, 359 trim buffers (488)
=====================================  ==========  =========  ==========================================

2 Clean build
=============

The steps (``build/steps_lp/steps.txt``) are listed below.

.. code-block:: text

   grade-tile-flow      16:12:27 17:23:07    70.7 min   11.2 GB  exit 0
   grade-tile-views     17:23:07 17:24:52     1.8 min    0.7 GB  exit 0
   grade-tile-signoff   17:23:07 17:42:16    19.1 min    4.6 GB  exit 0
   grade-top-flow       17:24:52 18:56:23    91.5 min   15.6 GB  exit 0
   grade-level-targets  18:56:23 18:56:27     0.1 min    0.4 GB  exit 0
   grade-clock-report   18:56:23 18:57:18     0.9 min    1.1 GB  exit 0
   grade-port-hold      18:56:23 18:57:22     1.0 min    1.0 GB  exit 0
   grade-spare-reports  18:57:18 18:57:28     0.2 min    0.3 GB  exit 0
   grade-scan-sim       18:56:23 19:02:06     5.7 min    2.1 GB  exit 0
   grade-top-signoff    18:56:27 19:15:00    18.6 min    7.4 GB  exit 2

The top's sign-off failed ``slack``, so make stopped before flat timing,
the census, the power breakdown, the targets and the hand-off views. Those
ran afterwards in the same folder at commit 7c94e17, which changes no
stage input of the build: flat timing, ``lp-census`` with its self-test,
``lp-power`` beside release 1.3's run with its self-test, ``lp-targets``
with its self-test, and ``grade-handoff`` (15 views in
``build/handoff_lp``, from a top that is not signed off).

.. code-block:: text

   SIGNOFF PASS ddc_tile_lp: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL lagoon_ddc_lp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS: -0.069399 ns (at least 0), scan_in[9] to u_tile_4/scan_in[1]; 2 of 12955 endpoints miss, by 0.08348 ns in all

3 The top's setup miss
======================

The worst path launches at ``scan_in[9]`` (input delay 355.6 ps from the
reference register at 549.6 ps) and reaches ``u_tile_4/scan_in[1]``
through three buffers, one of them a BUFx2 (``wire8643``) on a 29.5 fF
wire that takes 131.2 ps at SS. The ECO's ``repair_design`` placed it for
slew on global routes (16 slew misses, 20 buffers), after its swaps to LVT
had brought setup from -59.1 to 0.0 ps, and its setup repair on the
estimated wires then found nothing to do. On the detailed routes sign-off
reads -69.4 ps. A second round of the same ECO on the first round's
routed database and extraction (``make GRADE=lp grade-top-eco2``) read
-73.9 ps, and seven swaps to LVT brought it to -43.9 ps, which its setup
repair could not close; its report and GDS were not made. Flat timing
reads the same path at -48.4 ps. The 1.2 GHz grade leaves the setup of
these scan inputs untimed outside shift, with a proof; the 1.125 GHz
constraints time it, and the recovery keeps them.

Flat timing also finds the tile views optimistic by 5.0 to 12.9 ps at the
tiles' ``scan_out[0]`` and ``[1]`` (setup, FF, slack above 650 ps), with
slews of 85 to 103 ps beyond the tile's edge: the new stitch ends a chain
where its branch walk ends, up to about 100 um from its output pin.

4 The tile's slack
==================

The tile's setup at SS is +3.7 ps and its hold at FF +9.2 ps, against
release 1.3's +27.7 and +9.9 ps. The worst setup path runs from
``u_lms.update_set`` into the kernel's coefficient registers through a
BUFx2 (``place1638``, 166 ps) on its fan-out, launched on a branch with
three delay buffers (69 ps later than its capture). The routed tile read
-5.2 ps and its ECO, at a setup margin of 0 and a hold margin of 8 ps,
reached +0.7 ps on its own extraction. One attempt on the same routed
tile with ECO margins of 30 ps (setup) and 11 ps (hold) reached +7.9 and
+11.2 ps on its own extraction (not signed off).

5 Figures against release 1.3
=============================

Release 1.3's tile is release 1.2's ``ddc_tile_spares`` (run
lagoon_ddc-12), its top ``lagoon_ddc_rec_stall`` (run lagoon_ddc-13).

======================================  ============  ============  ============  ============
Figure                                  Tile 1.3      Tile          Top 1.3       Top
======================================  ============  ============  ============  ============
Setup at SS, func / shift (ps)          +27.7 /       +3.7 /        +0.2 /        -69.4 /
                                        +2,274.5      +2,266.0      +482.8        +460.1
Hold at FF, func and shift (ps)         +9.9          +9.2          +6.7          +8.1
Setup at FF (ps)                        +197.2        +216.3        +180.5        +165.3
Hold cells                              984           444           4,048         1,271
Placed cells                            22,924        22,338        29,226        26,246
Cell area (um2)                         3,145.9       3,117.9       4,268.2       4,078.6
Utilization                             60.6%         60.0%         77.1%         76.9%
SLVT share                              15.4%         15.8%         0.0%          0.0%
Power at TT (mW)                        2.176         2.105         90.86         84.60
Leakage at TT (mW)                      0.055         0.055         1.315         1.314
IR drop                                 0.21%         0.31%         1.55%         1.87%
Clock insertion, SS (ps)                222.9         229.7         498.8         519.2
Clock skew (ps)                         33.6          40.3          51.1          39.6
Clock slew, TT (ps)                     35.7          27.2          52.8          40.8
Chains (flops)                          1,187 and     1,123 and     103 to        103 to
                                        1,140         1,215         1,527         1,557
======================================  ============  ============  ============  ============

The hold census of the recovered levels (``make lp-census``) is listed
below, with release 1.3's in parentheses.

==============  ===========  =============
Class           Tile         Top
==============  ===========  =============
Scan step       43 (604)     250 (1,542)
Input port      126 (355)    234 (779)
To tile/SRAM    0            291 (895)
From tile/SRAM  0            491 (746)
Functional      275 (25)     5 (84)
Untimed         0            0 (2)
==============  ===========  =============

The tile's functional class grew where its scan class shrank: the repair
margin of 12 ps still buys one HB cell on each step between gated
branches, whether the step is a scan step or a functional one.

The power breakdown (``make lp-power LP_BEFORE_TOP=...``) gives the
recovery's 6.26 mW below release 1.3's by group:

==================================  ========  ========  ========
Group                               1.3 mW    mW        Change
==================================  ========  ========  ========
Record spill SRAM (gated, 0.0%)     3.155     0.129     -3.026
Coefficient SRAM (gated, 21.8%)     3.206     0.813     -2.393
Tiles (eight, own runs)             17.408    16.840    -0.568
Hold cells                          0.291     0.061     -0.231
Clock tree, free-running            4.632     4.571     -0.061
Everything else                     62.170    62.184    +0.014
Total                               90.862    84.598    -6.264
==================================  ========  ========  ========

The SRAM figures rest on the kit's typical-only fakeram view and are
estimates.

6 Targets
=========

``make lp-targets`` meets 15 of 21 targets and misses six: the tile's
setup at SS in func (+3.7 against +27.7 ps) and in shift (+2,266.0
against +2,274.5 ps), the tile's hold at FF in both modes (+9.2 against
+9.9 ps), and the top's setup at SS in func (-69.4 against +0.2 ps) and in
shift (+460.1 against +482.8 ps). It also fails because the top's run is
not signed off. Flat hold at FF is +8.6 ps in both modes. Its self-test
was first run after the build (at the commit after 069bddc): the first
version assumed runs that meet every target and read the power figure
from the wrong level of the report, so it could not have passed; the
corrected self-test checks that each bad input adds exactly its own miss
to the runs' misses, and passes.

7 What was not run
==================

The top's ``--release`` run and the recovery's hand-off were not signed
off. The second top ECO round stopped before its report and GDS (the
target copied the wrong SDC name, fixed in 7c94e17) and, having read
-43.9 ps on its own extraction, was not run again.
