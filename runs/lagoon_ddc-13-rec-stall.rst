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
  review had found the same maps and placements, and the clean build of
  section 5 makes the tile from the reviewed script. The trials' sign-off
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

@RESULTS@

4 Steps
=======

@STEPS@

5 Release runs
==============

@RELEASE@

6 Not run or open
=================

@OPEN@

