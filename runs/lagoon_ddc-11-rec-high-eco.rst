.. ===========================================================================
.. lagoon_ddc-11-rec-high-eco.rst : the REC_HIGH ECO on release 1.0's top
.. ===========================================================================

=======================================================
lagoon_ddc run 11: the REC_HIGH ECO on release 1.0's top
=======================================================

Release 1.1 adds ``REC_HIGH``, the record FIFO's high-water mark at
0x044, as an ECO on release 1.0's routed and signed-off top (the ECO
variant of ``make signoff``). The RTL, testbench and model changes are
patches in ``eco/rec_high`` that ``make rec-high-source`` applies to a
copy in ``build/rec_high/src``. The released sources, constraints and flow
scripts are unchanged, and the tile keeps release 1.0's views and GDS.

Machine: 15 cores, 47 GB, no swap. The ECO runs on 8 threads in trials
and 12 in ``make signoff-rec-high``.

1 Release 1.0 rebuilt
=====================

``make signoff`` ran from a fresh clone of commit 4bb83d4 into an empty
build folder, beside this run's trials, so its steps took longer than in
run lagoon_ddc-10. Every step passed, ``runs/signoff.csv`` came out
unchanged (``git status`` clean after both ``--record`` runs), and the
figures are release 1.0's.

.. code-block:: text

   xprop-sim            14:27:44 14:27:49     0.1 min    0.2 GB  exit 0
   top-synth            14:27:44 14:28:07     0.4 min    0.3 GB  exit 0
   tile-flow            14:27:44 15:05:38    37.9 min   11.2 GB  exit 0
   tile-scan-sim        15:05:38 15:06:10     0.5 min    0.4 GB  exit 0
   tile-views           15:05:38 15:07:19     1.7 min    0.7 GB  exit 0
   tile-signoff         15:05:38 15:17:07    11.5 min    4.6 GB  exit 0
   top-flow             15:07:19 16:26:27    79.1 min   15.6 GB  exit 0
   level-targets        16:26:27 16:26:30     0.1 min    0.4 GB  exit 0
   port-hold            16:26:27 16:27:41     1.2 min    1.0 GB  exit 0
   clock-report         16:26:27 16:27:52     1.4 min    1.1 GB  exit 0
   top-scan-sim         16:26:27 16:31:23     4.9 min    2.1 GB  exit 0
   top-signoff          16:26:30 16:46:13    19.7 min    7.6 GB  exit 0
   handoff              16:46:13 16:49:06     2.9 min    1.0 GB  exit 0
   flat-timing          16:46:13 16:52:50     6.6 min    2.5 GB  exit 0

   SIGNOFF PASS ddc_tile: 26 passed
   SIGNOFF PASS lagoon_ddc: 28 passed
   flat-timing: pass, no negative flat slack, every loaded driver annotated and
   every view within 5.0 ps at 15168 crossing checks in 4 runs

The top reads setup +1.5 ps, hold +6.7 ps, IR drop 1.55%, 90.8 mW and
4,097.9 um2 of cells, as in run lagoon_ddc-10.

2 The synthesis difference
==========================

``make rec-high-synth`` synthesizes the patched copy with the top's own
settings (26 s). ``scripts/eco_diff.py`` then compares it with the
routed netlist of release 1.0. Register outputs, input ports, macro
outputs and tie cells are the cut points. Every register input, clock
gate enable, macro input and output port is compared by bit-parallel
simulation of both netlists, and the patch copies a new cone only up to
the nets that the routed netlist already computes. The patched netlist is
simulated again with another seed against the new one.

Three things failed on the way.

* Rare decodes. Uniform patterns reach the AHB slave's decode of 0x044
  about once in 10^5 patterns. The first tool found ``state[3]`` changed
  at one seed and nothing at others, so a patch without the decode
  passed its own verification. Biased and word-level blocks did not help.
  ``eco/rec_high/focus.json`` now holds the decode, and a read of
  ``REC_HIGH`` at the register bridge, each in a block of its own. Seeds
  1, 2 and 3 then find the same 12 changed points and give the same patch.
* The read mux. Copying the new cones rebuilt the read mux bit by bit:
  318 cells, and 154 cells of release 1.0 left driving nothing.
  ``eco/rec_high/rectify.v`` ORs the ``REC_HIGH`` term into the old read
  data of ``response_read_data[8:0]``, which is exact because the other
  decodes are off at 0x011 and the register is loaded on every access.
* Flop polarity. The kit's flops store the inverse of D, so word-level
  patterns first stood for inverted words. They now stand for the value
  taken from D.

The patch of this run (``build/rec_high/patch.txt``):

.. code-block:: text

   Points compared    7662 new, 7653 routed
   Changed points     12
   Added registers    9
   Rectified points   9 by rectify.v, 25 cells
   Cells in patch     202
   Dead routed cells  6
   Verification: pass, 0 of 7662 points differ, 0 undriven nets in the patched netlist

The 12 changed points are ``hresp``, ``u_ahb_slave.state[1]`` and
``state[3]`` (the decode) and ``u_reg_bridge.response_read_data[8:0]``.
The nine added points are ``u_reg_file.record_high[8:0]``. The 202 cells
hold the occupancy sum, the comparison and the register's next state
(163 cells), the rectification (25) and the decode (14).

``make rec-high-diff-selftest`` sees the tool fail on a patch with one
cell dropped (1 of 7662 points differs, 1 undriven net), on a truncated
netlist and on a rectification that names no register.

A patched, placed but unrouted database passed sign-off's ``equiv``
against the resynthesized patched RTL (6 of 6 items, 20 s), before any
routing was tried.

3 The ECO on the routed top
===========================

``eco/rec_high/eco.tcl`` runs as the fill stage of the ``rec_high``
variant (``make rec-high-eco``), on the ECO variant of release 1.0 with
its final SPEF. It removes the fillers, adds the patch's cells and nets,
places each new cell at the mean of the placed pins that it connects to,
and legalizes with every cell of release 1.0 locked. The new registers
are ``SDFHx1`` scan flops. Each is clocked from the leaf net of its
nearest register on the ungated compute tree, and the nine join a compute
chain in a nearest-neighbour order. Delay cells go on the new shift paths
that miss a 10 ps hold margin before routing. The changed nets are
rerouted, the fillers are put back, and ORFS's final report and GDS merge
follow.

The trials in this run, on the release 1.0 database of commit 57287bb:

=====  ============  ==========================================================  ===========================================
Trial  Commit        What happened                                               Fix in the next
=====  ============  ==========================================================  ===========================================
1      working copy  the scan join fell between the stages of                    no join where the next stage's D comes from
                     ``u_reg_bridge.u_sync_request``; DRT-1231 on an untouched   its scan predecessor; retry on DRT-1231
                     flop's SI pin in the route's third iteration
2      b00deb0       retries stopped twice more on DRT-1231 (SI of               nets of the abutting cells and scan nets of
                     ``u_merge_third...value[30]``, SE of                        flops within 3 um rerouted too; a retry
                     ``u_reg_bridge.access_valid``), the third stuck at 164      restarts every rerouted net
                     violations for 20 iterations
3      03866d8       routed in its first attempt, 0 violations (848 nets);       repair of the new logic (below)
                     sign-off: setup -605.5 ps at SS into ``record_high[8]``,
                     37 pins over the slew limit, both on new cells
=====  ============  ==========================================================  ===========================================

Trial 3's worst path ran from ``u_rec_fifo.spill_inflight`` through ten
unsized cells of the occupancy sum and comparison, with nets of 10 to
31 fF across the spine (slews to 399 ps), into ``record_high[8]``. The
clean run repairs the new logic on placement parasitics: each of the 63
old nets that feed new cells does so through a ``BUFx4`` of its own,
every cell and net that reaches a cell of release 1.0 carries the
database's dont-touch flag, and ``repair_design`` (15% margins) and
``repair_timing`` (30 ps margin) then work on the new cells alone. A list
of names given to ``set_dont_touch`` missed the cells whose names hold
escaped brackets, and the resizer resized three of them in place; the
flag is now set on the database objects, and the script stops if any cell
of release 1.0 has changed.

Trial 3's sign-off otherwise passed every check but ``levels``, which
found no run of the tile for the GDS in that scratch folder, and
``record``, which had no row yet.

4 The clean run
===============

The ECO's steps ran with ``make signoff-rec-high-steps`` in the folder of
section 1, from a clone updated to the ECO's commits; the release stages
were not run again. Three attempts ran there, each from the patched
sources up.

=======  =======  ==============================================  =================================================
Attempt  Commit   Result                                          Fix in the next
=======  =======  ==============================================  =================================================
1        341ed55  ECO 17.9 min, 318 cells, 967 nets rerouted;     the occupancy sum registered in the RTL patch, so
                  sign-off: setup -63.2 ps at SS (15              that the compare starts from a flop (REC_HIGH takes
                  endpoints, ``spill_inflight`` into              a change one edge later)
                  ``record_high[8]``), 3 pins over the slew
                  limit (371 ps); the NDR probe did not run,
                  because the probe was not yet committed
2        3b7c9b2  ECO 14.0 min, 236 cells, 978 nets rerouted;     release 1.0's timing ECO (flow ``eco.tcl``) on the
                  sign-off: setup -10.6 ps at SS on 19 read-mux   ECO's database, as its timing variant: 30 RVT cells
                  endpoints (``access_address[6]`` into           to LVT, setup +9.0 ps on the ECO's extraction,
                  ``response_read_data[6]``); electrical and      routing kept
                  every other finished check passed; stopped
                  before ``drc`` and ``mutants`` ended
3        8be140b  the routed ECO of attempt 2 (same patches and
                  script) through the timing stage: 30 swaps, setup
                  +9.0 ps on its extraction; SIGNOFF PASS
=======  =======  ==============================================  =================================================

In attempt 2 the patch held 161 cells with 18 registers. 61 old nets got
an input buffer, ``repair_design`` inserted 8 buffers and resized 36
cells (31 of them to another threshold voltage), and 6 delay cells went
on new shift paths (the worst -15.4 ps on the next chain stage,
``u_reg_file.record_drop_count[28]``). The nets of 423 abutting cells and
the scan nets of 1,096 flops within 3 um were rerouted with the ECO's,
and detailed routing ended at 0 violations in its first attempt.

The new flops hang on five leaf nets of the tree. Their clock arrivals at
SS, from ``make rec-high-leaf-report`` (attempt 2):

==================  ===========  ============  ================  ================
Leaf net            Sinks        Skew before   Skew after (SS)   Skew after (FF)
==================  ===========  ============  ================  ================
clock_trim_295_net  24 to 30     3.6 ps        4.7 ps            3.8 ps
clock_trim_321_net  24 to 25     2.1 ps        2.9 ps            2.5 ps
clock_trim_296_net  24 to 28     4.9 ps        10.0 ps           8.2 ps
clock_trim_252_net  24 to 30     2.2 ps        3.4 ps            2.8 ps
clock_trim_242_net  24 to 25     2.4 ps        3.0 ps            2.5 ps
==================  ===========  ============  ================  ================

The whole tree's skew at SS is 51.1 ps against release 1.0's 45.5 ps
(``make top-clock-report`` on the ECO's top), within the clocks check.

The spine's east end before (top) and after the ECO (bottom), cut from
``scripts/layout_png.py`` pictures of both GDS at 2,400 px and made
smaller (``doc/rec_high_east_end.png``, ``make rec-high-east-end-png``). The script draws rows, macros
and M7 only, so the new cells do not show; 1,327 pixels differ, on M7
wires of rerouted nets, marked in red over the red M7.

.. image:: ../doc/rec_high_east_end.png

5 Clock wires and their non-default rules
=========================================

A new router session reads release 1.0's routed top with 552 spacing
markers (556 on its ECO variant), all on the 160 clock nets that clock
tree synthesis gives non-default rules. ``scripts/probes/ndr_spacing.py``
measured the geometry. No clock shape is closer than the kit's spacing to
anything, but 873 lie closer than their rule's spacing to a rail (M1 274,
M2 599) and 160 to another net's wire (150 of them from the main route,
10 from release 1.0's ECO). Four markers read in the layout:

=======  =========================================  ==========  ==========  ======  =========
Layer    Clock shape                                Neighbour   Gap (nm)    Rule    Kit
=======  =========================================  ==========  ==========  ======  =========
M1       via pad on a clock buffer's pin A           VDD rail    25          36      18
M2       via pad on the same buffer's pin Y          VDD rail    27          36      18
M2       segment on a clock buffer's pin             ``_02148_`` 18          36      18
M4       ``out_clock`` segment, away from pins       ``_02227_`` 24          48      24
=======  =========================================  ==========  ==========  ======  =========

Every rail case lies within three tracks of a pin of its own net. The
detailed router tapers a rule net near its pins and skips the rule's
spacing on the tapered shapes, and that flag lives only in the router's
session: the database keeps no mark of it. So the main route honoured its
rules, and a new session checks the tapered shapes against the full rule.
This is inferred from the router's behaviour and the geometry; which
shapes the main session tapered was not read. The M4 case is a wire of
release 1.0's ECO, which routed with the rules set aside.

The ECO keeps setting the rules of untouched clock nets aside while it
routes, because with them kept the router first tries to repair the
markers round every clock pin. A trial that gave the ECO's own nets a
temporary rule with the clock rules' spacing left 135 markers and one
shape below the kit's spacing after one iteration, and was not taken.
``make rec-high-ndr-spacing`` counts the new wires instead. On the
signed-off ECO, 121 new wire shapes lie closer than a clock rule's
spacing to a clock wire (18 to 24 nm against 36 to 48 nm), none closer
than the kit's spacing, and the released clock wires' own counts are
unchanged (873 against rails).

6 Sign-off of release 1.1
=========================

Attempt 3's sign-off with ``--record`` (the step list of
``build/steps_rec_high/steps.txt``):

.. code-block:: text

   rec-high-eco         19:19:57 19:21:57     2.0 min    1.5 GB  exit 0
   rec-high-level-targets 19:21:57 19:22:00   0.1 min    0.4 GB  exit 0
   rec-high-ndr-spacing 19:22:00 19:22:30     0.5 min    1.0 GB  exit 0
   rec-high-clock-report 19:21:57 19:22:43    0.8 min    1.1 GB  exit 0
   rec-high-leaf-report 19:21:57 19:23:03     1.1 min    1.0 GB  exit 0
   rec-high-scan-sim    19:21:57 19:25:25     3.5 min    2.1 GB  exit 0
   rec-high-signoff     19:22:30 19:39:09    16.6 min    7.9 GB  exit 0
   rec-high-handoff     19:39:09 19:42:05     2.9 min    1.0 GB  exit 0
   rec-high-flat-timing 19:39:09 19:48:58     9.8 min    2.5 GB  exit 0
   signoff-rec-high: peak memory in use 15.7 GB

   SIGNOFF PASS lagoon_ddc_rec_high: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ECO step of attempt 2 took 14.0 min (synthesis, difference, ECO,
final report and GDS), so the ECO's serial path after release 1.0 is
about 14 + 2 + 17 min plus flat timing. The figures against release 1.0,
both from the clean build:

=====================================  ================  ================
Figure                                 Release 1.0       Release 1.1
=====================================  ================  ================
setup WNS, SS                          +1.5 ps           +0.2 ps
hold WNS, FF                           +6.7 ps           +6.7 ps
IR drop                                1.55%             1.55%
power, workload at TT                  90.8 mW           90.9 mW
cell area                              4,097.9 um2       4,127.1 um2
wire length                            319,798 um        322,933 um
clock skew, SS                         45.5 ps           51.1 ps
port registers from the mean           30.9 ps           31.0 ps
timed endpoints                        26,062            26,134
cells at synthesis                     20,252            20,136
frozen: cells added / removed          not applicable    236 / 0
frozen: cells resized / moved          not applicable    29 / 0
frozen: nets rerouted                  not applicable    883
flat timing, setup / hold              +2.2 / +9.0 ps    +8.8 / +8.9 ps
=====================================  ================  ================

The ECO spent 1.3 ps of the setup margin: the worst path is still
release 1.0's ``scan_in[1]`` path at the tile input, less 1.3 ps after
the new cells' loads and the swaps. Hold keeps release 1.0's margin.
``frozen`` keeps ports, pins, pin order, outline, placement and the M8,
V8 and M9 layers. It counts 29 resized cells where the timing stage
reported 30 swaps. One of the 30, ``eco_rec_high_cell_24`` (AO31x2 RVT
to LVT), is a cell that the ECO added, which ``frozen`` counts as added,
not resized (traced on the databases of run lagoon_ddc-12). The scan
shift simulation passes all 17 chains (chain 11 grows from 1,480 to
1,498 flops), the level targets pass, and the clock report reads 51.1 ps
of skew at SS. Flat timing with the tiles passes (setup +8.8 ps, hold
+8.9 ps, every view within 5 ps at 15,168 crossing checks), and the
hand-off views of the ECO's top were written (0 of 15 missing or empty).

``signoff run signoff/lagoon_ddc_rec_high.toml --release`` then ran in a
clone of commit 87acf81 (the ``--record`` rows committed) beside the
specification's locked limits, with its build folder linked to this run's:

.. code-block:: text

   SIGNOFF PASS lagoon_ddc_rec_high: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 is commit 87acf81. Not run: a single ``make signoff-rec-high``
from an empty folder (the run above is ``make signoff`` and then the
ECO's steps, three times, at later commits in the same folder), and the
README's commands beyond those of this run.

Rebuilt from an empty folder (run lagoon_ddc-12)
===============================================

``make signoff-rec-high`` was started in an empty build folder on a fresh
clone of commit 9bfb4b4, on a machine that had no earlier build. Its
``make signoff`` part passed every step and gave release 1.0's figures
again (both ``--record`` runs left ``runs/signoff.csv`` unchanged). The
ECO's part then stopped in its first step: the difference tool named the
release netlist's folder of the machine of run lagoon_ddc-11
(``scripts/eco_diff.py`` read the tile's SS view from there, so the
earlier run passed only on that machine). Commit 6b1abb0 makes it read the
build folder's, and ``make signoff-rec-high-steps`` then ran at commit
b160e2c in the same folder. The steps of both parts are below.

.. code-block:: text

   xprop-sim            21:29:45 21:29:52     0.1 min    0.2 GB  exit 0
   top-synth            21:29:45 21:30:15     0.5 min    0.3 GB  exit 0
   tile-flow            21:29:45 22:16:38    46.9 min   11.3 GB  exit 0
   tile-scan-sim        22:16:38 22:17:15     0.6 min    0.4 GB  exit 0
   tile-views           22:16:38 22:18:45     2.1 min    0.7 GB  exit 0
   tile-signoff         22:16:38 22:30:31    13.9 min    4.6 GB  exit 0
   top-flow             22:18:45 23:18:57    60.2 min   15.4 GB  exit 0
   level-targets        23:18:57 23:19:00     0.1 min    0.4 GB  exit 0
   clock-report         23:18:57 23:19:51     0.9 min    1.1 GB  exit 0
   port-hold            23:18:57 23:19:52     0.9 min    1.0 GB  exit 0
   top-scan-sim         23:18:57 23:22:13     3.3 min    2.1 GB  exit 0
   top-signoff          23:19:00 23:35:28    16.5 min    7.1 GB  exit 0
   handoff              23:35:28 23:38:48     3.3 min    1.0 GB  exit 0
   flat-timing          23:35:28 23:43:07     7.7 min    2.5 GB  exit 0
   rec-high-eco         23:43:07 23:43:36     0.5 min    0.3 GB  exit 2   (difference tool, above)

   rec-high-eco         23:48:58 00:06:37    17.6 min   15.5 GB  exit 0
   rec-high-level-targets 00:06:37 00:06:40   0.1 min    0.4 GB  exit 0
   rec-high-ndr-spacing 00:06:40 00:07:13     0.6 min    1.0 GB  exit 0
   rec-high-clock-report 00:06:37 00:07:32    0.9 min    1.1 GB  exit 0
   rec-high-leaf-report 00:06:37 00:07:58     1.4 min    1.0 GB  exit 0
   rec-high-scan-sim    00:06:37 00:10:06     3.5 min    2.1 GB  exit 0
   rec-high-signoff     00:07:13 00:28:51    21.6 min    8.0 GB  exit 0
   rec-high-handoff     00:28:51 00:31:20     2.5 min    1.0 GB  exit 0
   rec-high-flat-timing 00:28:51 00:36:43     7.9 min    2.5 GB  exit 0

The serial path took 3 h 7 min, with the spare-cell trials of run
lagoon_ddc-12 on the same machine from 22:20 (peak memory in use 29.0 GB
in the first part and 25.2 GB in the second, both with the trials).

Every figure equals this record's and those of the Lagoon-DDC release
notes, section 2.3: SIGNOFF PASS ``lagoon_ddc_rec_high`` (29 passed,
``--record`` left ``runs/signoff.csv`` unchanged), setup +0.2 ps,
hold +6.7 ps, IR drop 1.55%, 90.9 mW, 4,127.1 um2, skew 51.1 ps, and
``frozen`` 236 added, 0 removed, 0 moved, 29 resized, 883 nets
rerouted. Release 1.0's top read setup +1.5 ps and hold +6.7 ps again.
The scan shift simulation, level targets, clock and leaf reports and the
hand-off views passed.

The flat timing step of that run read the tile's extraction from the
spare tile's trial sign-off, which lists release 1.0's tile as its frozen
start, so its figures are not release 1.1's. Commit 9992627 takes a run's
extraction only for the layout that run signed off, and ``make
rec-high-flat-timing`` run again gave setup +8.8 ps and hold +8.9 ps with
every view within 5 ps at 15,168 crossing checks, as recorded above.

The single invocation was thus again two: ``make signoff-rec-high``,
stopped by the difference tool, and ``make signoff-rec-high-steps`` with
the fix, in one folder. The ECO's stages now follow their inputs'
content (``scripts/stamp.sh``), which this run used for the first time.
