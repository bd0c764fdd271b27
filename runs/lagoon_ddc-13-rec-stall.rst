.. ===========================================================================
.. lagoon_ddc-13-rec-stall.rst : REC_STALL as a metal-only ECO on spare cells
.. ===========================================================================

==================================================================
lagoon_ddc run 13: REC_STALL as a metal-only ECO on spare cells
==================================================================

Release 1.3 adds ``STATUS.REC_STALL`` (interface description, sections 4.2
and 5) to the top. The RTL change is ``eco/rec_stall/rtl.patch``, applied
after release 1.1's patches to a copy of the sources, which is
resynthesized for sign-off's ``equiv`` only. The layout change is a
metal-only ECO on release 1.2's routed top (``eco/rec_stall/eco.tcl``):
spare cells of release 1.2 are rewired, and no cell is added, removed,
moved or resized. The tile is not touched. The configuration
``signoff/lagoon_ddc_rec_stall.toml`` includes the top's locked limits and
adds a ``[frozen]`` table whose start is release 1.2's top, keeping
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and layers M8, V8 and M9.

Machine: 15 cores, 47 GB, no swap. The trials ran beside the clean build
of section 5, on 4 to 6 threads.

1 The ECO
=========

``make rec-stall-nets`` compares release 1.2's routed netlist with the
patched RTL's synthesis (``scripts/eco_diff.py``), which maps the new
register's next state onto release 1.2's nets for ``merged_valid &&
!merged_ready`` (``_12260_``) and ``reset_n && !start`` (``_09825_``).
A simulation of the same netlist (``eco/rec_stall/find_nets.py``) gives
their buffered copies and complements and the address decodes of
``u_reg_bridge``. ``eco.tcl`` names the nets it reads and refuses one
whose driver differs. It takes group g40, 1.9 um from the leaf buffer of
the counters' clock, and prints each spare's role:

.. code-block:: text

   spare_g40_flop_0   SDFHx1   D=rec_stall_next  CLK=clock_trim_238_net  SE=net7195  SI=_00511_  QN=rec_stall_stall_n
   spare_g40_inv_0    INVx2    A=net5960  Y=rec_stall_set_n
   spare_g40_aoi21_0  AOI21xp5 A1=rec_stall_stall_n  A2=rec_stall_set_n  B=eco_rec_high_input_net_5411618  Y=rec_stall_next
   spare_g40_nor2_0   NOR2xp33 A=_11173_  B=_00092_  Y=rec_stall_low
   spare_g40_nor2_1   NOR2xp33 A=_11743_  B=rec_stall_stall_n  Y=rec_stall_stalled_high
   spare_g40_nand2_0  NAND2xp5 A=eco_rec_high_net_32  B=eco_rec_high_net_34  Y=rec_stall_select_n
   spare_g40_inv_1    INVx2    A=rec_stall_select_n  Y=rec_stall_select
   spare_g40_aoi22_0  AOI22xp5 A1=eco_rec_high_net_25  A2=rec_stall_select  B1=rec_stall_low  B2=rec_stall_stalled_high  Y=rec_stall_term_n
   spare_g40_inv_2    INVx2    A=rec_stall_term_n  Y=rec_stall_term
   spare_g40_tiehi_0  TIEHIx1  H=rec_stall_high
   eco_rec_high_cell_20/A1 moved from eco_rec_high_net_25 to rec_stall_term.
   eco_rec_high_cell_20/A2 moved from eco_rec_high_net_32 to rec_stall_high.
   eco_rec_high_cell_20/A3 moved from eco_rec_high_net_34 to rec_stall_high.
   u_reg_file.record_drop_count\[97\]$_SDFF_PP0_/SI moved from _00511_ to rec_stall_stall_n.

The flop holds the flag, and the AOI21 gives its next state, (stall | set)
& !clear, where the clear is release 1.2's buffered net for ``!reset_n ||
start``. The spare flop has no reset pin, so the compute reset reaches it
through that clear, as it reaches the counters. The read data's bit 2 is
release 1.1's AO31 (REC_HIGH term | old data). Its old-data input, the
top's most critical path, keeps its gates and wires: the AOI22 and an
inverter merge the REC_HIGH term with (valid & address == 2 & stall) on
the AO31's first AND input, and its other two inputs are tied high by the
group's TIEHI. The inputs of the ten used spares are cut from their tie
nets, the tie cells and fillers stay, and the used spares keep their
dont-touch marks, which the script lifts only for its edits.

The flop's ``CLK`` joins ``clock_trim_238_net``, an ungated leaf that
clocks the record, record-drop and pixel-drop counters. Its ``SE`` joins
the scan-enable net of the next flop, and it is put into scan chain 11 by
cutting the link from ``record_drop_count[98]`` to ``[97]``, both on the
same leaf. Every net whose pins changed loses its wire and is routed
again: the 10 new nets, the 11 nets of release 1.2 that gained or lost a
pin (the clock leaf among them) and the group's three tie nets. The non-default rules of
the 160 untouched clock nets are set aside while the router runs (run
lagoon_ddc-10), and the leaf net has none.

The picture shows the ECO's region (x 188 to 250 um, y 90 to 116 um) from
``make rec-stall-png``: M2 to M5 of the ECO's top in pale colours, every
routing shape on M1 to M7 that differs from release 1.2 in red, and the
used spares outlined in blue. The long red wires carry the set from its
buffer at x = 248 um and the tie-high and clock leaf reroutes.

.. image:: ../doc/rec_stall_region.png

2 What failed on the way
========================

The trials ran on release 1.2's databases in a development build folder.

* First trial, run on 4 threads: ``eco.tcl`` stopped after routing on a
  write to a file that the make rule did not yet name, so nothing was
  written. Fixed in the rule.
* Second trial: the read data's bit 2 took an inverter and an OAI21 of
  the group after release 1.1's AO31. It routed clean, only the ECO's own
  12 nets of release 1.2 moved, and ``equiv``, ``rtl``, ``frozen`` and
  the bench passed, but setup at SS missed by 31.8 ps on
  ``u_reg_bridge.access_address[1]`` to ``response_read_data[2]``, which
  is the top's critical path. The OAI21 (xp5 drive) gave the D pin a
  70.8 ps slew and a setup time of 33.2 ps. The new term is now merged
  ahead of the AO31 (section 1), so that path keeps release 1.2's gates.
  ``make rec-stall-targets-selftest`` keeps this trial's miss as its bad
  input.
* That trial's first sign-off run read a patched copy of the sources made
  before the bench patch existed, and failed ``coverage`` on the old
  bench. ``make rec-stall-signoff`` now makes the patched copy first.
* A ``make rec-stall-leaf-report`` started while the third trial routed
  found the ECO's stamp newer than its database and started a second ECO
  in the same folder. It was stopped, and the third trial finished on its
  own. The leaf report ran by hand for that trial.
* The trials' sign-off runs read no tile power, because no tile run had
  judged that folder's tile GDS (below), so their power figure lacked the
  eight tiles' 17.4 mW.
* In the development folder, the ECO's final stage remade release 1.2's
  tile spares, because release 1.2's review had changed
  ``eco/spares/wire_map.py`` after that folder's tile was built. The
  review had found the same maps and placements, and the clean build
  (record of run lagoon_ddc-12, section 7) makes the tile from the reviewed
  script. The trials' sign-off
  runs failed ``levels`` for that reason (no tile run had judged the new
  tile GDS in that folder) and ``record`` (no ``--record`` row yet).

The third trial, at commit c3dff7e, routed with 141 violations after the
first pass and 0 after the third iteration, moved 14 nets of release 1.2
(all the ECO's own) and passed every check but ``levels`` and ``record``.
Setup at SS was +0.2 ps (section 3).

On the clean build, the steps were first started from a second clone of
commit 1bf38b0 whose ``build`` linked to the same folder. The ECO routed
as in the trial, but its final stage then found the spare tile's stamp
changed and began to remake the tile: the spare stages' stamps name the
tile's start database by its absolute path, which differs between two
clones. The make was stopped within a minute, after it had rewritten only
the tile ECO's intermediate files (the wire and flop maps and the placed
database, from the same inputs). No tile result was touched. The stamp
was written again from the first clone's paths with its old date, that
clone was brought to commit 1bf38b0, and ``make signoff-rec-stall-steps``
ran there from 06:13. It kept the ECO's routed database (its inputs'
content unchanged) and made its final stage, sign-off and checks.

3 Results
=========

The clean build's sign-off of the ECO'd top, with ``--record``:

.. code-block:: text

   SIGNOFF PASS lagoon_ddc_rec_stall: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every check passed, among them ``frozen`` (ports, pins, pin order,
outline, placement, base layers, and M8, V8 and M9 with 0 changes),
``equiv`` against the patched RTL's synthesis, ``rtl``, the bench (16 of
16 items), coverage (lines 100%, branches 99.67%), the command's mutants
(30 of 30, and 16 of 20 in control), gate-level simulation, ``drc`` and
``levels``. The figures are given below beside release 1.2's, both from
the clean build.

===========================================  ====================  ====================
Figure                                       Release 1.2           Release 1.3
===========================================  ====================  ====================
Setup, SS (worst path)                       +2.4 ps               +0.2 ps
Setup, TT / FF                               +121.0 / +180.6 ps    +121.1 / +180.5 ps
Hold, SS / TT / FF                           +26.8 / +17.0 /       +26.8 / +17.0 /
                                             +6.7 ps               +6.7 ps
IR drop, worst supply                        1.55%                 1.55%
Power, workload at TT                        90.865 mW             90.862 mW
Leakage                                      1.3149 mW             1.3149 mW
Clock skew, SS (sign-off)                    51.1 ps               51.1 ps
Port skew                                    31.0 ps               31.1 ps
Registers                                    5,553                 5,554
Frozen: cells added, removed, moved,         1,425, 0, 0, 0        1, 0, 0, 0
resized
Frozen: nets rerouted                        363                   24
Nets of release 1.2 moved (probe)            not applicable        14, all the ECO's own
New shapes closer than a clock rule          not applicable        3, none below the kit's
Flat timing with release 1.2's tiles         +8.8 / +8.9 ps        +8.7 / +8.9 ps
===========================================  ====================  ====================

``frozen`` counts one cell added although placement and base layers show
no change. The used TIEHI (``spare_g40_tiehi_0``) had no pin connected in
release 1.2, where the check's netlist lists it as
``spare_g40_tiehi_0 ()``, and it is the only used spare without an input
on a tie net. Its 24 rerouted nets are the ECO's 10 new nets and the 14
of release 1.2 that the probe finds (``make rec-stall-rerouted``): the
11 that gained or lost a pin and the three tie nets.

Setup at SS fell by 2.2 ps, and the own target (no lower than release
1.2's +2.4 ps) is missed. The worst path is release 1.2's (``scan_in[1]``
into ``u_tile_0``) with the same cells, wires and delays. Only its input
arrival moved, from 0.8849 to 0.8871 ns. The SDC counts the input
budgets from the register that ``at_mean_arrival`` takes for the mean
clock arrival. The new sink and the leaf's 0.4 ps moved that mean from
498.76 to 498.84 ps at SS, and the reference from
``record_drop_count[129]`` (529.31 ps) to ``capture[18]`` (531.48 ps),
2.18 ps later (``make rec-stall-port-reference``). The same choice gave
release 1.2 its 2.2 ps over release 1.1 (+0.2 ps). ``make
rec-stall-targets`` reports the miss and exits 1. Hold is unchanged
(+6.7 ps at FF). No used spare appears on the worst paths that sign-off
reports, and the read data's bit 2 keeps release 1.2's path through the
AO31.

The leaf report (``make rec-stall-leaf-report``) gives the new flop's
leaf before and after, from the final extraction:

.. code-block:: text

   release 1.2
   clock_trim_238_net   24 sinks  late (SS)  521.4 to 523.0 ps, skew 1.6 ps
                                  early (FF) 290.3 to 291.6 ps, skew 1.3 ps
                                  load 13.61 fF (pins 8.02, wire 5.59)
   release 1.3
   clock_trim_238_net   25 sinks  late (SS)  521.8 to 523.4 ps, skew 1.6 ps
                                  early (FF) 290.4 to 291.8 ps, skew 1.3 ps
                                  load 14.20 fF (pins 8.36, wire 5.84)
   spare_g40_flop_0/CLK           late 523.1 ps, early 291.6 ps

The clock report reads 5,449 registers (5,448 before) with 51.1 ps of skew
at SS, as before. The scan shift simulation passes all 17 chains, with
chain 11 holding 1,499 flops, one more than release 1.2's, and
``spare_g40_flop_0`` on it (``make rec-stall-scan-sim``); its comparison
fails when told to expect no added flop. The level targets pass. The
spare report passes with ten used spares counted apart (20 inputs on
nets other than tie nets, ten outputs driving loads), the free spares'
dont-touch marks and ties intact, and the nearest free spare of each kind
within 16.44 um of every cell. The hand-off views and both spare-cell
lists, with the used spares marked, are in ``build/handoff_rec_stall``.


4 Steps
=======

The ECO itself ran from 05:50:45 in the second clone (section 2), on 8
threads: 24 nets routed again, 141 violations after the first pass and 0
after the third iteration, detailed routing 13.9 min, the routed database
written at 06:07:16. ``make signoff-rec-stall-steps`` then ran from the
first clone at commit 1bf38b0, beside the end of the spares' steps:

.. code-block:: text

   rec-stall-synth      06:13:10 06:13:10     0.0 min    0.0 GB  exit 0
   rec-stall-eco        06:13:10 06:15:04     1.9 min    1.5 GB  exit 0
   rec-stall-level-targets 06:15:04 06:15:08  0.1 min    0.4 GB  exit 0
   rec-stall-clock-report 06:15:04 06:16:03   1.0 min    1.1 GB  exit 0
   rec-stall-leaf-report 06:15:04 06:16:18    1.2 min    1.0 GB  exit 0
   rec-stall-rerouted   06:16:18 06:16:31     0.2 min    0.3 GB  exit 0
   rec-stall-ndr-spacing 06:16:03 06:16:36    0.6 min    1.1 GB  exit 0
   rec-stall-reports    06:16:31 06:16:39     0.1 min    0.4 GB  exit 0
   rec-stall-scan-sim   06:15:04 06:21:48     6.7 min    2.2 GB  exit 0
   rec-stall-signoff    06:15:08 06:30:53    15.8 min    7.7 GB  exit 0
   rec-stall-targets    06:30:53 06:31:36     0.7 min    0.7 GB  exit 2
   rec-stall-handoff    06:30:53 06:34:27     3.6 min    1.0 GB  exit 0
   rec-stall-flat-timing 06:30:53 06:39:17    8.4 min    2.5 GB  exit 0

The synthesis step kept the netlist made at 05:51 (its inputs' content
unchanged), and the ECO step kept the routed database and made its final
report, extraction and GDS. Peak memory in use was 16.5 GB. The make
ended with exit 2 because ``rec-stall-targets`` reported the setup miss
of section 3; its self-test and the port-reference probe in the same step
passed. Flat timing with release 1.2's tiles passes: setup +8.7 ps at SS
and hold +8.9 ps at FF, every view within 5 ps at 15,168 crossing checks.


5 Release runs
==============

``signoff run --release`` ran on the new configuration in a clone of
commit 86d606f (its ``--record`` row committed) beside the specification's
locked limits, with its build folder linked to this run's, so the lock and
the record were compared:

.. code-block:: text

   SIGNOFF PASS lagoon_ddc_rec_stall: 31 passed; not applicable: antenna, rebuilt, faults

The tile is release 1.2's, whose ``--release`` run of run lagoon_ddc-12
stands.

6 Not run or open
=================

* The own setup target is missed by 2.2 ps, all in the ports' input
  budgets (section 3). The cause is the constraint's choice of one
  reference register for the mean clock arrival, which any added register
  can move. The ECO can't hold it, and fixing the reference by name would
  change the constraints of every configuration; that is left to a later
  release.
* Three new wire shapes come closer to a clock wire than its rule's
  spacing, none closer than the kit's (``make rec-stall-ndr-spacing``),
  because the router runs with the untouched clock nets' rules set aside.
  No clock net with a rule was routed.
* The ECO's routed database was made by the step in the second clone at
  commit 1bf38b0 (section 2); its final stage, sign-off and checks ran
  from the first clone at the same commit. After the release,
  ``scripts/stamp.sh`` takes a path under the checkout relative to it, so
  that two clones sharing a build folder agree. The stamps that this
  run's folder holds for the spare tile and the stages after it were
  written with absolute paths, so the next make in that folder remakes
  those stages once from the same inputs; that rebuild has not been run.
* ``make rec-stall-targets`` exits 1 for the setup miss, so ``make
  signoff-rec-stall-steps`` ends with an error while every other step
  passes. The own targets are compared by that target from both sign-off
  runs' reports, not as ``[[goal]]`` entries of the configuration, where a
  setup bound of +2.4 ps would fail the sign-off run on the reference
  shift alone.
* The testbench's clear-and-set case and same-edge read rest on the
  conventions listed in the verification document, section 2.2.
* Not run: the hand-off views were not compared file by file with release
  1.2's, and the own targets have no lock of their own.


