.. ===========================================================================
.. lagoon_ddc-10-release-build.rst : the clean builds for release 1.0
.. ===========================================================================

===================================================
lagoon_ddc run 10: the clean builds for release 1.0
===================================================

This run is ``make signoff`` from a fresh clone with ``build/`` linked to
an empty folder under ``/var/cache``, at a commit that carries both fixes
of run lagoon_ddc-09 (the rail halo of commit 63d59dc and the repeaters
at the tiles' outputs of commit 490b946). It covers the tile's flow, its
timing views, the top's flow on those views, both levels' sign-off with
``--record``, and the project's checks (scan shift simulation, four-state
reset simulation, level targets, clock report, port hold, flat timing) and
the hand-off views.

Machine: 15 cores (``nproc``), 47 GB of memory, no swap. Thread counts
are pinned in the Makefile: the tile's flow on 12, the top's synthesis on
10, the top's flow on 12, the tile's views on 8, the tile's sign-off with
4 jobs, the top's sign-off on 12.

Attempt at commit 25d3b98, stopped in the top's ECO
===================================================

Started at 01:13. From ``build/steps/steps.txt``:

.. code-block:: text

   xprop-sim            01:13:03 01:13:08     0.1 min    0.2 GB  exit 0
   top-synth            01:13:03 01:13:27     0.4 min    0.3 GB  exit 0
   tile-flow            01:13:03 01:49:21    36.3 min   11.4 GB  exit 0
   tile-scan-sim        01:49:21 01:49:44     0.4 min    0.4 GB  exit 0
   tile-views           01:49:21 01:50:46     1.4 min    0.7 GB  exit 0
   tile-signoff         01:49:21 01:59:51    10.5 min    4.6 GB  exit 0
   top-flow             01:50:46 03:06:04    75.3 min   15.1 GB  exit 2 (stopped)

The tile gave ``SIGNOFF PASS ddc_tile: 26 passed`` with the ECO's figures
of run ddc_tile-03 (setup 28.8 ps, hold 2.3 ps before and 9.9 ps after
its repair). The top's stages matched the trial of commit 490b946 in run
lagoon_ddc-09 figure for figure:

* Floorplan: ``[INFO FLW-0969] Every supply rail has a via to the straps
  at least every 12 um.``
* Placement: 90 repeaters at tile pins, none over its slew limit; after
  the tree, 11 more, setup +2.4 ps, 2,349 hold buffers.
* Global route: no overflow (369,813 um, 19.02% of the resources), setup
  +1.7 ps after repair, 262 hold buffers, ``[INFO FLW-0962] Global route:
  0 tile input pins over their slew limit.``
* Detailed route: 0 violations after 31.0 min on 12 threads (peak
  15.8 GB).
* Routed top: setup +3.5 ps, hold +6.0 ps, one slew violation, so the ECO
  took its routing pass (``repair_design`` with its slew margin inserted
  14 buffers; 28 nets rerouted).

The ECO's detailed routing stopped twice on DRT-1231, each time on the
scan input of a flop that it had not touched, and its violations grew
from one attempt to the next::

   [ERROR DRT-1231] Pin gen_lane\[4\].u_lb_unit/current_word\[33\]$_DFF_P_/SI does not have access point
   [INFO FLW-0939] Attempt 1 of detailed_route stopped with DRT-1231; unrouted 1 nets of its pins (net9758) and routing again.
   [ERROR DRT-1231] Pin gen_lane\[3\].u_lb_unit/even_column\[15\]$_DFF_P_/SI does not have access point

Attempt 1 began with 849 violations after its first iteration, 195 of
them M1 and 367 M2 metal spacing, and still had 195 and 356 after the
second; attempt 2 began with 390 and 723. An ECO of 14 buffers does not
make 195 M1 spacing violations, so the build was stopped at 03:06 to find
where they came from.

Cause
-----

Each figure below is from the detailed router run on that build's
``6_final.odb`` with the fillers removed and nothing else changed, for
two iterations (``make probe-ndr-markers``, ``scripts/probes/ndr_markers.tcl``,
for the first and last rows; the middle row added ``-no_pin_access``):

=========================================  ===========  ===========
Session                                    M1 spacing   all markers
=========================================  ===========  ===========
pin access computed again (7 threads)      195          552
pin access as stored (``-no_pin_access``)  195          552
non-default rules cleared (14 threads)     0            0
=========================================  ===========  ===========

Every one of the 552 markers names a clock net: clock tree synthesis
gives 160 clock nets non-default rules: the outputs of the clock gates
and the roots of the trees below them (``clknet_0_*``), and the spine's
``clock_spine_*_regs``. 442 of the markers lie against the VDD and VSS
rails. The main route's own session ends at 0 violations, but a new session that reads
the routed wires back checks them against those rules' wider spacing and
finds them too close. Pin access and the routing layers are not the
cause: the layers are set in the database at the floorplan, and pin
access gave the same 356 unique instances and 8,223 via access points in
the main route and in the ECO. With the markers there, the ECO's
repair iterations ripped up nets round them, and in the third iteration
of each attempt the router stopped on the scan input of a line buffer's
flop whose old wire ended at no access point inside the worker that held
it. Why those two pins in particular was not traced further.

Fix
---

Commit b93e21f sets the non-default rules of those nets aside for the
ECO's detailed routing and sets them back on the same nets after it; the
ECO touches no clock net, and stops if it ever reroutes one that carries
such a rule. Run by hand on the same routed top, on 14 threads::

   [INFO FLW-0930] ECO changed 14 cells net, rerouting 28 nets.
   [INFO FLW-0937] Set aside the non-default rules of 160 untouched nets for the ECO's detailed routing.
   [INFO FLW-0940] ECO detailed_route completed in attempt 1.
   [INFO FLW-0938] Set the non-default rules of 160 nets back.

Its detailed routing took three iterations (295, 3 and 0 violations,
about 7.5 minutes). The wires that the ECO adds are therefore routed to
the kit's rules and not to the wider spacing of the clock roots' rules;
the sign-off DRC and the extracted timing of the result are what count.
The retry loop on DRT-1231 stays as it was. Its second call in one
session began with twice the markers of the first (390 against 195 on
M1), so it cannot be counted on once the markers are there.

Build at commit b93e21f
=======================

Started at 03:50 from a fresh clone (folder ``bb93e21f_build``); it ended
at 05:45, when flat timing failed on the views' 5 ps bound, after both
levels had given SIGNOFF PASS. From ``build/steps/steps.txt`` (peak
memory in use on the machine 15.8 GB):

.. code-block:: text

   xprop-sim            03:50:50 03:50:56     0.1 min    0.2 GB  exit 0
   top-synth            03:50:50 03:51:14     0.4 min    0.3 GB  exit 0
   tile-flow            03:50:50 04:29:25    38.6 min   11.3 GB  exit 0
   tile-scan-sim        04:29:25 04:29:54     0.5 min    0.4 GB  exit 0
   tile-views           04:29:25 04:31:12     1.8 min    0.7 GB  exit 0
   tile-signoff         04:29:25 04:40:17    10.9 min    4.6 GB  exit 0
   top-flow             04:31:12 05:25:02    53.8 min   15.5 GB  exit 0
   level-targets        05:25:02 05:25:04     0.0 min    0.4 GB  exit 0
   clock-report         05:25:02 05:25:50     0.8 min    1.1 GB  exit 0
   port-hold            05:25:02 05:25:51     0.8 min    1.0 GB  exit 0
   top-scan-sim         05:25:02 05:27:46     2.7 min    2.1 GB  exit 0
   top-signoff          05:25:04 05:38:48    13.7 min    7.2 GB  exit 0
   handoff              05:38:48 05:42:06     3.3 min    1.0 GB  exit 0
   flat-timing          05:38:48 05:45:51     7.0 min    2.5 GB  exit 2

The serial path (tile flow, views, top flow, top sign-off, flat timing)
took 1 h 55 min.

Tile
----

``SIGNOFF PASS ddc_tile: 26 passed``, every figure equal to the committed
record of run ddc_tile-03 (setup +27.6 ps, hold +9.9 ps, 3,108.3 um2 of
cells, 2.18 mW, 22,090 cells at synthesis); ``--record`` left
``runs/signoff.csv`` unchanged. The views' script wrote the same views as
in run lagoon_ddc-09 (500 derated checks at 90 ps and 60 ps input slew,
136 input slew limits, 113 early output arcs, 5.0 ps of setup margin).

Top
---

Every stage up to the routed top gave the figures of the stopped attempt
above (the flow's inputs differ only in the ECO script). The ECO::

   [INFO FLW-0931] Routed top: worst setup 3.5 ps, worst hold 6.0 ps, setup TNS 0.0 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0948] After 0 swaps to LVT: worst setup 3.5 ps, worst hold 6.0 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0936] After repair_design: 0 slew and 0 capacitance violations.
   [INFO FLW-0933] 0 hold endpoints below 2 ps after repair_timing.
   [INFO FLW-0930] ECO changed 14 cells net, rerouting 28 nets.
   [INFO FLW-0937] Set aside the non-default rules of 160 untouched nets for the ECO's detailed routing.
   [INFO FLW-0940] ECO detailed_route completed in attempt 1.
   [INFO FLW-0938] Set the non-default rules of 160 nets back.

The ECO's detailed routing took three iterations (295, 3 and 0
violations), as in the trial on the stopped attempt's database.

Sign-off (``--record``)::

   SIGNOFF PASS lagoon_ddc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=20252 die_area_um2=73473 core_area_um2=73473 cell_area_um2=4097.9 wire_length_um=3.198e+05 power_mw=90.825 period_ns=0.889 setup_slack_ns=0.001488 hold_slack_ns=0.006661 timed_endpoints=26062 ...

===========================  =======================  ===========================
Figure                       This build               Run lagoon_ddc-08 (ECO)
===========================  =======================  ===========================
setup, SS                    +1.5 ps                  +9.7 ps
hold, FF                     +6.7 ps                  +7.2 ps
IR drop, VDD / VSS           1.42% / 1.55%            1.64% (VDD)
cell area                    4,097.9 um2              3,966.5 um2
power, workload at TT        90.82 mW                 90.76 mW
wire length                  319,798 um               319,064 um
worst slew at SS             74.9 ps, at a tile pin   no pin over
clock slew, TT               52.8 ps (limit 60)       39.5 ps
port registers, SS           30.9 ps (limit 44.45)    22.0 ps
===========================  =======================  ===========================

The worst setup path runs from the ``scan_in[1]`` port into
``u_tile_0/scan_in[1]`` (timed through the tile's SS view); the worst
hold path from ``u_tile_3/det_data[26]`` into a merge stage flop. The IR
drop of run lagoon_ddc-09 (2.83% on VSS) is gone: the worst VDD drop is
9.94 mV at ``clock_line_0_extra_0`` (51.1, 98.6) and the worst VSS drop
10.8 mV at ``clock_root`` (1.7, 101.0). The DRC deck ran on 156 of the
die's 777 windows. The rows of ``runs/signoff.csv`` were committed from
this run.

Project checks
--------------

* Scan shift simulation: 17 chains of the top (103 to 1,527 flops) and
  both of the tile (1,140 and 1,187) pass, every pattern out after its
  chain length.
* Four-state reset simulation: 36 control outputs known over 391 samples,
  on the RTL as elaborated by Yosys.
* Level targets: every target met (SLVT 15.6% tile, 0% top; tile start
  utilization 54.0%, aspect 1.247; channels at most 8.02 um).
* Clock report: mean arrival at the 5,430 registers 498.6 ps at SS
  (505.5 ps in run 09), skew 45.5 ps SS and 37.2 ps FF; every port
  register within its 44.5 ps window (worst -30.9 ps, west end); tiles
  -12.4 to -4.8 ps from the mean at SS; SRAM clock pins -58.7 to
  -27.3 ps at SS.
* Port hold (``make top-port-hold``): 775 delay cells on 178 input port
  paths, of which 167 need them at FF and 11 would meet hold without
  them, against 822 cells on 178 paths, 115 and 63, in run 08 (806 on
  179, 162 and 17, in run 09).
* Hand-off views: ``make handoff`` wrote them in 3.3 minutes.
* Analyses, run by hand in the build's clone afterwards: ``make
  tile-report`` and ``make tile-analysis`` (with this run's name and
  commit) on the tile's databases give the cloning table (46 registers)
  and the loop-stage table of ``doc/tile_timing.rst`` with every figure
  unchanged, only the run and commit labels differing; ``python3
  scripts/unit_sizes.py --update`` on this build's synthesis netlists
  leaves both tables of the specification's section 13.1 unchanged
  (22,090 and 20,252 cells).

Flat timing
-----------

``make checks-flat-timing`` (a step of ``make signoff``) on the routed
top and tile, with sign-off's extraction of each:

.. code-block:: text

   mode   corner   flat setup    flat hold    top setup     top hold
   func   SS              2.2         31.4          1.9         26.7
   func   FF            180.5          9.0        180.7          6.7
   shift  SS            485.0         31.4        485.0         26.7
   shift  FF            686.8          9.0        686.8          6.7

   Tile crossings with the most optimistic view, of 15168 timed in flat and alone:
   mode   corner check  side    tile pin                               flat        top     view     slew
   func   SS     setup  output  u_tile_2/det_valid                    166.0      172.9     +6.9     89.6
   shift  SS     setup  output  u_tile_2/det_valid                   4277.0     4283.9     +6.9     89.6
   shift  FF     setup  output  u_tile_7/coef_wb_data[40]            4700.5     4702.9     +2.4    110.3
   func   FF     setup  output  u_tile_7/coef_wb_data[40]             589.5      591.9     +2.4    110.3
   func   FF     setup  output  u_tile_7/coef_wb_data[29]             612.7      614.2     +1.5     74.0

   MISS  func SS setup: the view is 6.9 ps optimistic at u_tile_2/det_valid (flat 166.0, top 172.9)
   MISS  shift SS setup: the view is 6.9 ps optimistic at u_tile_2/det_valid (flat 4277.0, top 4283.9)
   flat-timing: FAIL, 2 misses, first: func SS setup: the view is 6.9 ps optimistic at u_tile_2/det_valid (flat 166.0, top 172.9)

Flat timing meets setup and hold in both modes at both corners (worst
setup +2.2 ps at SS, into ``gen_lane[6].u_lb_unit/bottom_repl``, a path
of the top alone; worst hold +9.0 ps at FF), and every loaded driver is
annotated. Of the 15,168 crossing checks, 16 read the view as
optimistic at all, and two as more than the 5 ps bound: setup at SS out
of ``u_tile_2/det_valid``, 6.9 ps, on a crossing with 166 ps of slack.
The coefficient write-back outputs of run lagoon_ddc-09 (6.9 ps at FF
out of ``u_tile_7/coef_wb_data[17]``) are within the bound now (worst
2.4 ps), with the repeaters of commit 490b946 on them.

The worst slews beyond the tile's edge, by the split of
``crossings.txt`` (read with awk):

==========  ======  ============  ==============================
Side        Corner  Worst slew    View's limit
==========  ======  ============  ==============================
input       SS      75.5 ps       90 ps ``max_transition``
input       FF      50.2 ps       60 ps ``max_transition``
output      SS      187.8 ps      none (lumped-load arcs)
output      FF      123.8 ps      none (lumped-load arcs)
==========  ======  ============  ==============================

Every tile input is within the views' slew limit (worst
``u_tile_5/coef_ld_data[46]``). Against the five worst crossings of run
ddc_tile-04 (old views on run 08: up to 121.3 ps at SS into
``u_tile_0/cfg_thresh[6]``; new views on run 08: 3.9 ps at SS where the
slew was within the limit), the worst optimism is now 6.9 ps, at SS, on
an output, and the next four are 2.4 ps or less.

The miss at ``u_tile_2/det_valid``
----------------------------------

The same output of the seven other tiles reads the SS view 4.1 to
6.5 ps *pessimistic*, so the figure of ``u_tile_2`` stands out. The check
takes the slack at a crossing as OpenSTA's pin slack (``slack_max``) at
the leaf loads of the crossing's net. Path reports of the same flat and
top-alone sessions, run by hand through the check's ``FLAT_EXTRA_SDC``
hook, give for the NAND2 load ``_22534_/B`` that sets the figure:

==================================  ==========  ==========
Measure                             flat        top alone
==================================  ==========  ==========
pin slack (what the check reads)    166.0 ps    172.9 ps
worst path through the pin          178.3 ps    172.9 ps
that path's CRPR credit             28.7 ps     28.4 ps
==================================  ==========  ==========

Both worst paths run from the tile's ``u_detector.det_valid`` flop to
``u_reg_file.record_drop_count[88]``. By the path, the view is 5.4 ps
*pessimistic* there, as at the other tiles; the flat pin slack lies
12.3 ps below the slack of every path through that pin, while in the
top alone the two agree. The gap is consistent with the flat pin slack
carrying only part of the path's clock reconvergence credit (28.7 ps),
whose launch clock runs on through the tile's own tree; OpenSTA's code
was not read to confirm it. The check thus compares a flat figure
without part of that credit with a top-alone figure that has it, and the
miss lies in the check's measure, not in the view; it stays listed in
``signoff/pending``.

A third probe (``make probe-crossing-gap``,
``scripts/probes/crossing_gap.sdc``) asked how far the two measures part
in general. At 90 pins of ``u_tile_2`` and ``u_tile_5`` (their first 30 and
last 60, setup and hold), the worst path slack through a crossing's
loads (``find_timing_paths -through``, one path per group) differs from
the pin slack that the check reads by -42.8 to +12.3 ps in the flat
session (352 checks) and by -11.6 to +11.6 ps in the top alone (344
checks). Neither measure bounds the other, so measuring again by path
only the crossings that the pin slacks flag would not be sound, and a
path search costs about 0.45 s per pin in the flat session (27 pins in
12.1 s, timed by hand), about an hour for the 3,792 crossings of one run. The check's
measure at the 5 ps bound therefore needs another method, which is the
third attempt on this bound.

Third attempt: crossings without reconvergence removal
------------------------------------------------------

The same probe with OpenSTA's clock reconvergence pessimism removal
turned off (``sta::set_crpr_enabled 0``) found the pin slack and the
worst path slack equal at every one of the 352 flat and 344 top-alone
checks (largest difference 0.00 ps). The credit that the removal gives
lies on the top's clock tree above a tile's branch, which launch and
capture share in both sessions (28.7 ps flat and 28.4 ps in the top alone
on the ``det_valid`` path above), so leaving it out of both sessions
leaves the view's error. Commit 57287bb times the crossings that way and
keeps the removal for the worst flat and top-alone slacks. On this
build's databases, run by hand in its clone:

.. code-block:: text

   mode   corner   flat setup    flat hold    top setup     top hold
   func   SS              2.2         31.4          1.9         26.7
   func   FF            180.5          9.0        180.7          6.7
   shift  SS            485.0         31.4        485.0         26.7
   shift  FF            686.8          9.0        686.8          6.7

   Tile crossings with the most optimistic view, of 15168 timed in flat and alone:
   mode   corner check  side    tile pin                               flat        top     view     slew
   shift  FF     setup  output  u_tile_2/coef_wb_data[17]            4758.8     4761.8     +3.0     95.8
   func   FF     setup  output  u_tile_2/coef_wb_data[17]             647.8      650.8     +3.0     95.8
   func   FF     setup  output  u_tile_7/coef_wb_data[40]             579.2      581.6     +2.4    110.3
   shift  FF     setup  output  u_tile_7/coef_wb_data[40]            4690.2     4692.6     +2.4    110.3
   func   FF     setup  output  u_tile_7/coef_wb_data[29]             602.4      603.9     +1.5     74.0

   flat-timing: pass, no negative flat slack, every loaded driver annotated and every view within 5.0 ps at 15168 crossing checks in 4 runs

``make checks-selftest``, run in the same clone, still sees every check
fail on its bad input; the view made 30 ps optimistic at ``col_eval``
now reads 5.8 to 12.4 ps over the bound at seven of the eight tiles
(57.8 ps at the first tile in run ddc_tile-04, with the removal on). The
change is a change of the check only, so the databases above are what a
build at commit 57287bb makes; the clean build of that commit, started
at 06:31, is the one that counts, and until it passes the item stays in
``signoff/pending``.

The scan input path of run lagoon_ddc-08
----------------------------------------

The func-mode path from ``scan_in[1]`` into ``u_tile_0/scan_in[1]``,
which missed by 14.5 ps in run lagoon_ddc-08, ends inside the tile at
the SI pin of ``u_detector.det_data[50]$_DFF_P_`` (SDFHx1), the first
flop of the tile's chain 1, behind four buffers, three of them hold
buffers. It is timed in func mode although the top holds ``scan_en`` at
0 by case analysis, because the kit's Liberty gives SDFHx1's SI a setup
and a hold check with no condition beside the two that carry
``when : "(D * SE)"`` and ``when : "(!D * SE)"``, and OpenSTA applies the
unconditional check whatever SE is. In this build it is the top's worst
setup path through the SS view (+1.5 ps in sign-off, +1.9 ps in the
check's top-alone run) and reads +20.4 ps flat: the view is 18.6 ps
pessimistic there (slew 43.0 ps at the flop).

Build at commit 57287bb
=======================

The clean build of the corrected check: started at 06:31 from a fresh
clone (folder ``b57287bb_build``), with nothing changed against commit
b93e21f but the flat timing check and the records. From
``build/steps/steps.txt``:

.. code-block:: text

   xprop-sim            06:31:00 06:31:07     0.1 min    0.2 GB  exit 0
   top-synth            06:31:00 06:31:27     0.5 min    0.3 GB  exit 0
   tile-flow            06:31:00 07:10:30    39.5 min   11.4 GB  exit 0
   tile-scan-sim        07:10:30 07:10:59     0.5 min    0.4 GB  exit 0
   tile-views           07:10:30 07:12:09     1.6 min    0.7 GB  exit 0
   tile-signoff         07:10:30 07:23:59    13.5 min    4.6 GB  exit 0
   top-flow             07:12:09 08:10:42    58.5 min   15.7 GB  exit 0
   level-targets        08:10:42 08:10:44     0.0 min    0.4 GB  exit 0
   port-hold            08:10:42 08:11:30     0.8 min    1.0 GB  exit 0
   clock-report         08:10:42 08:11:31     0.8 min    1.1 GB  exit 0
   top-scan-sim         08:10:42 08:14:12     3.5 min    2.1 GB  exit 0
   top-signoff          08:10:44 08:24:17    13.6 min    7.1 GB  exit 0

Both levels gave SIGNOFF PASS with every figure of the build at b93e21f
(``SIGNOFF PASS ddc_tile: 26 passed``; ``SIGNOFF PASS lagoon_ddc: 28
passed``, setup_slack_ns=0.001488, hold_slack_ns=0.006661,
cell_area_um2=4097.9, power_mw=90.825), and ``--record`` left
``runs/signoff.csv`` unchanged. The ECO again changed 14 cells, set
aside the rules of 160 nets and routed 28 nets in its first attempt.

The rest of the build, from the same file::

   handoff              08:24:17 08:27:17     3.0 min    1.0 GB  exit 0
   flat-timing          08:24:17 08:31:13     6.9 min    2.5 GB  exit 0

``make signoff`` ended with every step at exit 0 (peak memory in use on
the machine 16.2 GB); the serial path took 2 h 00 min. Flat timing, with
the crossings timed without reconvergence removal::

   func   SS              2.2         31.4          1.9         26.7
   func   FF            180.5          9.0        180.7          6.7
   shift  SS            485.0         31.4        485.0         26.7
   shift  FF            686.8          9.0        686.8          6.7
   shift  FF     setup  output  u_tile_2/coef_wb_data[17]            4758.8     4761.8     +3.0     95.8
   func   FF     setup  output  u_tile_2/coef_wb_data[17]             647.8      650.8     +3.0     95.8
   func   FF     setup  output  u_tile_7/coef_wb_data[40]             579.2      581.6     +2.4    110.3
   flat-timing: pass, no negative flat slack, every loaded driver annotated and every view within 5.0 ps at 15168 crossing checks in 4 runs

This is the first clean ``make signoff`` that passes at both levels with
every one of the project's checks; the ``flat_timing`` row was removed
from ``signoff/pending``, which is now empty, and this build is the one
that release 1.0 rests on.

Release runs and analyses
-------------------------

``make tile-report`` and ``make tile-analysis`` (now with this run's name
and commit 57287bb as the Makefile's defaults) on this build's tile give
the cloning and loop-stage tables of ``doc/tile_timing.rst`` with every
figure equal to those of run ddc_tile-03, which were compared; only the
run and commit labels changed. ``make handoff`` wrote the hand-off views
as a step of the build (3.0 minutes).

``signoff run --release`` on both levels side by side (tile with 4 jobs,
top on 10 threads, from 08:31), in a clone of commit 9915e18 (this build's
commit with the records and an empty ``signoff/pending``) placed beside
the specification's locked limits, so that the lock was compared, and
with its build folder linked to this build's::

   SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lagoon_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed (2 of 2 items) and ``record`` passed at both levels (19
and 21 figures within 2% of ``runs/signoff.csv``); the figures are those
of the ``--record`` runs above.

README read-through
-------------------

The README's commands were run in the release clone (commit 2a894e5,
build folder linked to this build's) after the release runs: ``make
cases`` (11 cases in 8.7 s, ``tests/cases`` unchanged), ``make
tile-analysis-selftest`` (27 s, both scripts refuse every bad input),
``make top-rail-gaps-selftest`` (2.6 s, the check fails on the damaged
grid), ``make checks-selftest`` (143 s, every check refuses its bad
input), ``make top-layout-png`` (the picture equal, byte for byte, to
``doc/layout.png``) and ``make top-clock-report`` (every port register
within its window). ``make checks``, ``make handoff`` and the stage
targets ran as steps of the build above. Not run in the read-through:
``make ci`` (its last local run, through ``.ci/run`` with an empty HOME at
commit 199eb07, before the check change, passed 8 of 8 steps in 9
minutes; of the files that it reads, the later commits change only
``signoff/pending``, now empty, with which ``signoff run --only
lock,design`` passes at both levels, and two default values in
``flow/checks.mk``; CI runs it on the landed commit),
``make top-tile-pin-paths`` (a probe that routes the top again) and
``make tile-layout-png``.
