.. ===========================================================================
.. releases.rst : release notes of Lagoon-DDC
.. ===========================================================================

=====================================
Lagoon-DDC release notes
=====================================

Lagoon-DDC is released as the routed and signed-off databases of its two
levels, the tile ``ddc_tile`` and the top ``lagoon_ddc``. A release is
named by the commit at which ``signoff run --release`` passed on those
databases, in a clone beside the specification's locked limits with its
build folder linked to the run's, so that the lock and the record were
compared. For release 1.2 the landing commit, the last commit of the main
branch when the release was handed in, is given too. Releases 1.1 to 1.3
are ECOs on the routed databases of the releases before them, which stay
as they are. Releases 1.4 to 1.6 are built from RTL by their own targets.

1 Release 1.0
=============

Release 1.0 is the first release. Both levels are built by ``make
signoff`` from a fresh checkout into an empty build folder and signed off.

1.1 Commits and run
-------------------

The release's commits and run are listed below. The commits between the
clean build and the release commit change records only.

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    9915e18
Run               lagoon_ddc-10 (record lagoon_ddc-10-release-build)
Databases         clean build of commit 57287bb
Build             ``make signoff``
================  ===========================================================

1.2 Change
----------

Both levels are built and signed off as specified. The RTL is frozen at
commit dddb811, with one later change listed in the Lagoon-DDC
specification, section 1.

The last change before the release is the flat timing check of commit
57287bb, which closes the 5 ps bound on the tile views. The build of
commit b93e21f read two crossing checks (setup at SS out of
``u_tile_2/det_valid``) 6.9 ps optimistic by OpenSTA's pin slack, which
in the flat session lacked part of the credit of clock reconvergence
pessimism removal. The pin slack was 166.0 ps, while every path through
the pin had at least 178.3 ps, and by path the view is 5.4 ps
pessimistic. On 90 pins the two
measures parted by -42.8 to +12.3 ps flat and by up to 11.6 ps in the top
alone, and they agree with the removal off. Commit 57287bb times the
crossings without it in both sessions. This was the third attempt on the
bound, after the output repeaters of commit 490b946 closed the 6.9 ps of
run lagoon_ddc-09. The crossings are thus compared without the credit
that the removal gives on the top's tree above a tile's branch, which both
sessions share (28.7 and 28.4 ps on the ``det_valid`` path).

1.3 Sign-off
------------

``make signoff`` built both levels to GDS in 2 h 00 min on the serial
path and passed every step: SIGNOFF PASS at both levels with
``--record``, scan shift and four-state simulation, level targets, clock
report, port hold, flat timing and the hand-off views. The ``--record``
runs left ``runs/signoff.csv`` unchanged against the rows committed from
the build of b93e21f, which made the same databases with every sign-off
figure equal. The main figures, those of the build of b93e21f, are given
below.

=========================  ===========================  ===========================
Figure                     Tile ``ddc_tile``            Top ``lagoon_ddc``
=========================  ===========================  ===========================
Verdict, ``--record``      SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
Setup, SS                  +27.6 ps                     +1.5 ps
Hold, FF                   +9.9 ps                      +6.7 ps
IR drop                    0.21% (VSS)                  1.55% (VSS)
Flat timing, setup / hold  not applicable               +2.2 / +9.0 ps
=========================  ===========================  ===========================

The tile gave every figure of run ddc_tile-03. Flat timing passes with
every tile view within 3.0 ps of flat timing at 15,168 crossing checks.

``signoff run --release`` then ran on both levels side by side, in a
clone of commit 9915e18 beside the specification's locked limits, with
its build folder linked to that build's:

.. code-block:: text

   SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lagoon_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make tile-analysis`` on the same build gave the tables of the ddc_tile
setup timing by stage with every figure unchanged (compared). The unit
tables of the Lagoon-DDC specification, section 13.1, were compared
unchanged on the build of b93e21f, whose netlists are the same. The
README's commands were then run on this build, except three
(section 1.4).

The pictures below show the release's routed top and tile.

.. image:: layout.png

The routed top ``lagoon_ddc`` (363.8 x 202.0 um) from its GDS: the eight
tiles in two rows (blue, north row mirrored), the ten SRAMs in the spine
(orange), the spine's rows (grey) and the top's M7 (red). The M8 and M9
mesh is left out. It is made by ``scripts/layout_png.py`` (``make
top-layout-png``) from the ECO variant of the clean build of run
lagoon_ddc-10, commit b93e21f, which gave SIGNOFF PASS at both levels.

.. image:: tile_layout.png

The routed ``ddc_tile`` (82.9 x 67.0 um, pins on its north edge), from the
flow's final routing image (``make tile-layout-png``), run ddc_tile-03,
commit cd8f853. The clean build of run lagoon_ddc-10 made the same tile,
with every sign-off figure equal.

1.4 Open items
--------------

* Release 1.0's clock wires lie closer than their non-default rules'
  spacing at 873 shapes against the M1 and M2 rails and 160 against other
  nets' wires, every one within the kit's own spacing (run lagoon_ddc-11,
  ``scripts/probes/ndr_spacing.py``). The rail cases lie within three
  tracks of a pin of their own net, where the detailed router tapers a
  rule net and skips the rule's spacing. The router keeps that mark only
  in its session, so a new session reads 552 markers there. This cause is
  inferred from the router's behaviour and the geometry, not read from
  the main route's session. Ten of the 160 are wires of the release's
  ECO.
* The release's ECO sets aside the non-default rules of the 160 clock nets
  while it routes its 28 nets, so its new wires are routed to the kit's
  rules, and 10 of its shapes lie closer than a rule's spacing to a clock
  wire (item above).
* Hold delay cells on input port paths: 775 cells on 178 paths in run
  lagoon_ddc-10, of which 11 paths would meet hold at FF without them (63
  of 178 in run lagoon_ddc-08). The clock-wire estimate that the repair
  reads after the tree is high (routed/estimate 0.795 on the pixel clock
  nets, run ddc_tile-04).
* The four-state simulation runs on the RTL as elaborated by Yosys,
  because Icarus Verilog 13 cannot read some of the RTL's SystemVerilog
  (unpacked array parameters, variable indices into packed arrays). That
  model is more pessimistic about unknowns than the source.
* Seven mutants survive because no input within the specification reaches
  them. The Lagoon-DDC verification, section 2, gives each one's reason.
* The bank part write in the coefficient controller is coded over
  constant part selects, because the mutant check's netlist reader read
  the variable part select written out by Yosys as zero.
* The read-through of the README's commands on the release build ran
  ``make cases``, the three self-tests, ``make top-layout-png`` and
  ``make top-clock-report``. ``make ci``, ``make top-tile-pin-paths`` and
  ``make tile-layout-png`` were not run in it, for the reasons given in
  the record of run lagoon_ddc-10.

2 Release 1.1
=============

Release 1.1 adds ``REC_HIGH`` (0x044), the record FIFO's high-water mark,
as an ECO on release 1.0's routed top. The tile is not touched.

2.1 Commits and run
-------------------

The release's commits and run are listed below.

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    87acf81
Run               lagoon_ddc-11 (record lagoon_ddc-11-rec-high-eco)
Databases         clean run: ``make signoff`` from an empty build folder at
                  commit 4bb83d4, then the ECO's steps (``make
                  signoff-rec-high-steps``) in the same folder at commit
                  8be140b
Build             ``make signoff-rec-high``
================  ===========================================================

The rebuild from an empty build folder in run lagoon_ddc-12 gave every
figure again, once a path to an old machine's folder in the difference
tool was fixed (commit 6b1abb0).

2.2 Change
----------

The released RTL, constraints and flow scripts are unchanged. The RTL and
testbench changes are patches in ``eco/rec_high``, applied to a copy
under ``build/rec_high``, and the ECO is a scripted stage on the routed
database that ``make signoff`` builds. ``make signoff-rec-high`` builds
release 1.0 and then the ECO with its sign-off and the project's checks.
Its configuration (``signoff/lagoon_ddc_rec_high.toml``) holds the top's
locked limits and a ``[frozen]`` table whose start is release 1.0's top.
``make signoff-rec-high-steps`` runs the ECO's part on a build folder that
already holds release 1.0.

The cells that the ECO adds or changes are listed below.

=============================  ======  ===================================================
Cells                          Count   Purpose
=============================  ======  ===================================================
synthesis difference           161     143 gates and 18 flops: nine for ``REC_HIGH``,
                                       nine for the registered occupancy
isolating buffers              61      old nets that feed the new cells
repair buffers, delay cells    8, 6    new shift paths
threshold-voltage swaps        30      release 1.0's timing ECO
=============================  ======  ===================================================

Three cells of the old decode drive nothing and stay in place. The new
flops join a compute chain and hang on five leaf nets of the tree, whose
own skew rose from 2.1 to 4.9 ps to 2.9 to 10.0 ps at SS (``make
rec-high-leaf-report``).

2.3 Sign-off
------------

The ECO's figures are given below beside release 1.0's, both from the
clean run. Release 1.0's figures there equal those of run lagoon_ddc-10.

============================================  =========================  ==============================================
Figure                                        Release 1.0                Release 1.1 (ECO)
============================================  =========================  ==============================================
Verdict                                       SIGNOFF PASS lagoon_ddc    SIGNOFF PASS lagoon_ddc_rec_high (29 checks)
Setup, SS                                     +1.5 ps                    +0.2 ps
Hold, FF                                      +6.7 ps                    +6.7 ps
IR drop                                       1.55%                      1.55%
Power, workload at TT                         90.8 mW                    90.9 mW
Cell area                                     4,097.9 um2                4,127.1 um2
Clock skew, SS                                45.5 ps                    51.1 ps
Flat timing with the tiles                    setup +2.2 ps,             setup +8.8 ps, hold +8.9 ps,
                                              hold +9.0 ps               every view within 5 ps
Frozen: cells added, removed, moved, resized  not applicable             236, 0, 0, 29
Frozen: nets rerouted                         not applicable             883
============================================  =========================  ==============================================

Every one of the project's checks passes on the ECO's top: scan shift
simulation, level targets, clock report and flat timing. The same
build's ``make signoff`` gave release 1.0's figures again.

``signoff run --release`` on the ECO configuration ran in a clone of
commit 87acf81 beside the specification's locked limits, with its build
folder linked to the clean run's:

.. code-block:: text

   SIGNOFF PASS lagoon_ddc_rec_high: 31 passed; not applicable: antenna, rebuilt, faults

2.4 Open items
--------------

* The clean run was two invocations in one folder, ``make signoff`` and
  then the ECO's steps three times at later commits. A single ``make
  signoff-rec-high`` from an empty folder was not run.
* The same-edge ``REC_HIGH`` check takes the compute edge at which a read
  takes its data from release 1.0's crossing, which the interface
  description does not give. A read of the value after the update would
  look the same as a crossing one edge slower.
* The ECO routes with the clock nets' non-default rules set aside, as
  release 1.0's ECO does, and its new wires come closer than a clock
  rule's spacing at 121 shapes, none closer than the kit's spacing. A
  trial with a temporary rule on the ECO's own nets left 135 markers and
  was not taken.
* The ECO's difference tool finds changed functions by simulation. A
  change behind a rare decode is found only through the hand-written
  pattern blocks of ``eco/rec_high/focus.json``, and the read mux is
  patched by the hand-written ``eco/rec_high/rectify.v``. Sign-off's
  formal ``equiv`` and ``rtl`` checks stand behind both.
* A mutant that leaves the SRAM read in flight out of the FIFO's
  occupancy survives the testbench. The occupancy never rises while a
  read is in flight, and the one edge where it differs is not visible at
  the ports. The order of a ``REC_HIGH`` read and an update at one edge is
  not checked cycle by cycle either.

3 Release 1.2
=============

Release 1.2 adds groups of spare cells to the base layers of the tile and
the top, so that a later fix can be made in the metal layers alone. The
group's content, pitch and naming are given in the Lagoon-DDC
specification, section 14.

3.1 Commits and run
-------------------

The release's commits and run are listed below. The later commits change
documents and records, and a review of the scripts reproduced every map,
placement and count on the same databases (record of run lagoon_ddc-12,
section 5).

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    29c5185
Landing commit    5517274
Run               lagoon_ddc-12 (record lagoon_ddc-12-spares)
Databases         ``make signoff-spares-steps`` at commit 9992627 on the
                  rebuild of releases 1.0 and 1.1 of run lagoon_ddc-12
Build             ``make signoff-spares``
================  ===========================================================

3.2 Change
----------

Each group holds three inverters, two NAND2, two NOR2, an AOI21, AOI22,
OAI21 and OAI22, an XOR2, a buffer, two scan flops
(``SDFHx1_ASAP7_75t_L``, the levels' own), a TIEHI and four TIELO, all
LVT. They are placed as four runs of abutting cells, each tied to its own
TIELO. The spare flops stay out of scan, with their inputs tied.

Each level is an ECO on its routed release database (``eco/spares``), as
listed below. Releases 1.0 and 1.1 stay as they are (``make signoff``,
``make signoff-rec-high``).

=====  ==========================================  ======  =====  =====================  ==============
Level  Start                                       Groups  Cells  Share of placed cells  Grid
=====  ==========================================  ======  =====  =====================  ==============
tile   release 1.0's tile                          20      400    1.78%                  5 x 4
top    release 1.1's top, new tile views and GDS   75      1,500  5.41%                  over the spine
=====  ==========================================  ======  =====  =====================  ==============

3.3 Sign-off
------------

The figures are given below beside each start.

============================================  ==============  ==================  ==============  ============================
Figure                                        Tile, 1.0       Tile with spares    Top, 1.1        Top with spares
============================================  ==============  ==================  ==============  ============================
Verdict                                       SIGNOFF PASS    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS (29 checks)
                                                              (27 checks)
Setup, SS                                     +27.6 ps        +27.7 ps            +0.2 ps         +2.4 ps
Hold, FF                                      +9.9 ps         +9.9 ps             +6.7 ps         +6.7 ps
IR drop                                       0.21%           0.21%               1.55%           1.55%
Power, workload at TT                         2.176 mW        2.176 mW            90.86 mW        90.87 mW
Cell area                                     3,108.3 um2     3,145.9 um2         4,127.1 um2     4,268.2 um2
Spares' TT leakage (Liberty, per cell)        not applicable  306 nW (0.42% of    not applicable  1,148 nW (4.09%)
                                                              the level's)
Reach, worst cell to a group                  not applicable  16.7 um             not applicable  18.9 um
Frozen: cells added, removed, moved, resized  not applicable  380, 0, 0, 0        not applicable  1,425, 0, 0, 0
Frozen: nets rerouted                         not applicable  190                 not applicable  363
Nets of the start moved by the router         not applicable  50, one clock net   not applicable  60, one clock net
Flat timing with the tiles                    not applicable  not applicable      setup +8.8 ps,  setup +8.8 ps, hold +8.9 ps,
                                                                                  hold +8.9 ps    every view within 5 ps
============================================  ==============  ==================  ==============  ============================

The nets moved by the router are counted by ``make spares-rerouted``.

The top's worst setup path is release 1.1's (``scan_in[1]`` into
``u_tile_0``). Its cells and wires are unchanged, and the 2.2 ps come
from the input arrival that sign-off derives at the port (0.8924 to
0.8903 ns). The new tile views keep the LEF, and their timing values
differ from release 1.0's by at most 0.64 ps. The scan shift simulation,
level targets, clock report (skew 51.1 ps at SS), spare reports and
hand-off views pass. The hand-off views include the spare-cell lists
``ddc_tile_spares.csv`` and ``lagoon_ddc_spares.csv`` in
``build/handoff_spares/``.

``signoff run --release`` on both spare configurations ran in a clone of
commit 29c5185 beside the specification's locked limits, with its build
folder linked to the run's:

.. code-block:: text

   SIGNOFF PASS ddc_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lagoon_ddc_spares: 31 passed; not applicable: antenna, rebuilt, faults

3.4 Open items
--------------

* The spare ECOs route their tie nets on the release databases, and the
  router moved the wires of other nets that lay in the way: 50 nets of
  the tile and 60 of the top (``make spares-rerouted``, run
  lagoon_ddc-12). Among them is one clock net on each level, rerouted
  while its non-default rule was set aside, which keeps only the kit's
  spacing. The plan was to route the tie nets alone. Placing runs only
  under free M2 tracks cut the router's first-pass violations in the tile
  from 297 to 24 but scattered the groups up to 41 um from their points.
  Routing in a copy with every other net fixed left 25 violations and
  crashed the session (record of run lagoon_ddc-12, section 2). Sign-off's
  timing, ``drc`` and ``frozen`` judge the result, and both levels keep at
  least their start's setup and hold.
* In the tile, some spare groups spread over up to 30 um, where no free
  M2 track lay near their grid point. Reach is measured to each group's
  box and passes (worst 16.7 um in the tile, 18.9 um at the top).
* The release's databases come from ``make signoff-spares-steps`` on the
  rebuild of releases 1.0 and 1.1 (run lagoon_ddc-12), in the same folder
  at later commits. Two of its check steps, the scan simulation and the
  clock-rule spacing count, were run again by hand after a fix. A single
  ``make signoff-spares`` from an empty build folder ran later at commit
  5517274 and gave every figure again (record of run lagoon_ddc-12,
  section 7).

4 Release 1.3
=============

Release 1.3 adds ``STATUS.REC_STALL`` (Lagoon-DDC interface description,
section 4.2), a sticky flag of records that the merge tree offered and the
record FIFO did not take. It is a metal-only ECO on release 1.2's routed
top, made from release 1.2's spare cells: no cell is added, removed, moved
or resized, and the tile is not touched.

4.1 Commits and run
-------------------

The release's commits and run are listed below.

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    86d606f
Run               lagoon_ddc-13 (record lagoon_ddc-13-rec-stall)
Databases         ``make signoff-spares`` from an empty build folder at
                  commit 5517274 (record of run lagoon_ddc-12, section 7),
                  then ``make signoff-rec-stall-steps`` at commit 1bf38b0
                  in the same folder
Build             ``make signoff-rec-stall``
================  ===========================================================

4.2 Change
----------

The RTL and testbench changes are patches in ``eco/rec_stall`` applied
after release 1.1's, and the patched RTL is resynthesized for sign-off's
``equiv`` only. ``eco/rec_stall/eco.tcl`` rewires ten cells of spare group
g40, beside the register file's counters, as listed below. The used
spares are marked ``used`` in the top's spare-cell list.

=====================  ===========  =========================================================
Spare                  Kind         Role
=====================  ===========  =========================================================
``spare_g40_flop_0``   SDFHx1       the flag; clock leaf ``clock_trim_238_net``, scan chain
                                    11 between ``record_drop_count[98]`` and ``[97]``
``spare_g40_aoi21_0``  AOI21        next state, (stall | set) & !clear
``spare_g40_inv_0``    inverter     set, inverted
``spare_g40_nor2_0``   NOR2         access valid and address bits 1:0 = 2
``spare_g40_nor2_1``   NOR2         address bits 9:2 = 0 and the flag
``spare_g40_nand2_0``  NAND2        REC_HIGH's address decode, from release 1.1's AO31
``spare_g40_inv_1``    inverter     the same, inverted
``spare_g40_aoi22_0``  AOI22        REC_HIGH term or the new term
``spare_g40_inv_2``    inverter     that term, into the AO31 of the read data's bit 2
``spare_g40_tiehi_0``  TIEHI        the AO31's two other inputs
=====================  ===========  =========================================================

4.3 Sign-off
------------

The figures are given below beside release 1.2's, both from the clean
build of run lagoon_ddc-13.

============================================  ====================  =============================
Figure                                        Top, release 1.2      Top, release 1.3
============================================  ====================  =============================
Verdict                                       SIGNOFF PASS          SIGNOFF PASS (29 checks)
Setup, SS                                     +2.4 ps               +0.2 ps
Hold, FF                                      +6.7 ps               +6.7 ps
IR drop                                       1.55%                 1.55%
Power, workload at TT                         90.87 mW              90.86 mW
Clock skew, SS                                51.1 ps               51.1 ps
Frozen: cells added, removed, moved, resized  1,425, 0, 0, 0        1, 0, 0, 0 (the used TIEHI,
                                                                    which had no connection)
Frozen: nets rerouted                         363                   24
Nets of the start moved by the router         60, one clock net     14, all the ECO's own
New shapes closer than a clock rule           7                     3
Flat timing with the tiles                    setup +8.8 ps,        setup +8.7 ps, hold +8.9 ps,
                                              hold +8.9 ps          every view within 5 ps
Scan chain 11                                 1,498 flops           1,499 flops
============================================  ====================  =============================

``frozen`` keeps ``base_layers`` and ``placement`` with no change, so the
change lies in the metal and via layers up to M7 alone. The new flop
adds 0.4 ps to the arrivals of its leaf net's 24 other sinks, whose skew
stays 1.6 ps at SS and 1.3 ps at FF. The worst setup path is release
1.2's (``scan_in[1]`` into ``u_tile_0``) with the same cells and wires.
Its 2.2 ps went to the port's input arrival: the SDC counts the input
budgets from the register that it takes for the mean clock arrival, and
the new sink moved that choice to a register 2.18 ps later (record of run
lagoon_ddc-13, section 3). The scan shift simulation (chain 11 one flop
longer), level targets, clock report, spare reports with the used spares
marked, and the hand-off views into ``build/handoff_rec_stall`` pass.

``signoff run --release`` on the new configuration ran in a clone of
commit 86d606f beside the specification's locked limits, with its build
folder linked to the run's:

.. code-block:: text

   SIGNOFF PASS lagoon_ddc_rec_stall: 31 passed; not applicable: antenna, rebuilt, faults

4.4 Open items
--------------

* Setup at SS is +0.2 ps, 2.2 ps below release 1.2's, so the own target
  of the ECO (setup and hold no lower than the start's) is missed on
  setup. Every cell and wire of the worst path is unchanged, and the
  picoseconds went to the ports' input budgets, which count from one
  register that the SDC picks for the mean clock arrival. Any added
  register moves that choice, so a metal-only change can't hold it; a
  reference fixed by name would, at the cost of a constraint change for
  every configuration.
* Three new wire shapes come closer to a clock wire than its non-default
  rule's spacing (none closer than the kit's), because the rules of
  untouched clock nets are set aside while the router runs (release 1.0's
  open item on the tapered clock pins).
* The spare stages' stamps named some inputs by absolute path, so a
  second clone that shared the build folder began to remake the spare
  tile (record of run lagoon_ddc-13, section 2). ``scripts/stamp.sh`` now
  takes such paths relative to the checkout; the stamps written before
  make their stages once more, which has not been run.
* The clear-and-set case of the testbench rests on counting a pixel or a
  transfer sampled at the start edge as since the start, and the
  same-edge read check on the crossing's read edge of release 1.0
  (Lagoon-DDC verification, section 2.2).

5 The 1.2 GHz grade
===================

The 1.2 GHz grade (specification, section 15) is the same block at an 833
ps compute clock, built in full from release 1.3's sources on the same
outlines. The 1.125 GHz releases stay as they are: ``make
grade-base-unchanged`` recomputes every flow stage hash of both levels
from this checkout and finds them equal to a 1.125 GHz build's, and no
input of the ECO stages changed.

5.1 Commits and run
-------------------

The grade's commits and runs are listed below.

================  ===========================================================
Item              Value
================  ===========================================================
Commit            1b61473
Runs              lagoon_ddc-14 (trials), lagoon_ddc-15 (clean build)
Databases         ``make signoff-1200`` from an empty build folder at
                  ee8adea; the top's sign-off, level targets, flat timing
                  and hand-off views again at 1b61473 in the same folder
Build             ``make signoff-1200``
================  ===========================================================

5.2 Change
----------

The grade's changes are listed in the specification, section 15.3: its
own SDCs (generated by ``make grade-files``), synthesis and repair at 833
ps, SLVT open at the top, spare groups placed before the tree, the scan
inputs' setup untimed outside shift, and one RTL patch of ``rec_fifo``
(``flow/grade_1200/rtl.patch``) that takes ``rec_ready`` out of the slot
clock gates and picks the queue's steps by ``out_free`` last.

5.3 Sign-off
------------

Both configurations give SIGNOFF PASS, and ``--release`` passes on both
(28 and 30 passed). The tables below come from ``make grade-compare`` and set the grade's
sign-off runs (run lagoon_ddc-15) against release 1.2's tile (run
lagoon_ddc-12) and release 1.3's top (run lagoon_ddc-13).

The figures of ddc_tile are listed below, from sign-off run ddc_tile_spares
and sign-off run ddc_tile_1200. Slack, insertion and skew are in ps.

==========================  ========================================  ===============  =============  ======
Figure                      Source                                    ddc_tile_spares  ddc_tile_1200  Change
==========================  ========================================  ===============  =============  ======
Sign-off verdict            report.json verdict                                  PASS           PASS    same
Checks not run              report.json not_run                                  none           none    same
Period, clk                 report.json period_clk_ns                           889.0          833.0   -56.0
Setup slack, func SS        report.json setup_slack_func_SS_ns                  +27.7          +10.5   -17.2
Setup slack, func TT        report.json setup_slack_func_TT_ns                 +147.4         +122.2   -25.2
Setup slack, func FF        report.json setup_slack_func_FF_ns                 +197.2         +169.1   -28.0
Setup slack, shift SS       report.json setup_slack_shift_SS_ns               +2274.5        +2252.0   -22.5
Setup slack, shift TT       report.json setup_slack_shift_TT_ns               +2337.4        +2325.5   -11.9
Setup slack, shift FF       report.json setup_slack_shift_FF_ns               +2375.0        +2367.1    -7.8
Hold slack, func SS         report.json hold_slack_func_SS_ns                   +30.1          +15.8   -14.3
Hold slack, func TT         report.json hold_slack_func_TT_ns                   +17.9          +14.2    -3.7
Hold slack, func FF         report.json hold_slack_func_FF_ns                    +9.9          +10.7    +0.8
Hold slack, shift SS        report.json hold_slack_shift_SS_ns                  +30.1          +15.8   -14.3
Hold slack, shift TT        report.json hold_slack_shift_TT_ns                  +17.9          +14.2    -3.7
Hold slack, shift FF        report.json hold_slack_shift_FF_ns                   +9.9          +10.7    +0.8
Setup slack, stage K        timing/func/SS/sta.tsv                              +68.2          +46.2   -21.9
Setup slack, stage F1       timing/func/SS/sta.tsv                              +27.7          +21.4    -6.3
Setup slack, stage F2       timing/func/SS/sta.tsv                             +147.2         +126.8   -20.4
Setup slack, stage F3       timing/func/SS/sta.tsv                             +165.1          +87.6   -77.5
Setup slack, stage U1       timing/func/SS/sta.tsv                             +309.4         +323.3   +13.8
Setup slack, stage U2       timing/func/SS/sta.tsv                             +217.3         +142.0   -75.3
Setup slack, stage U3       timing/func/SS/sta.tsv                             +217.5         +168.9   -48.7
Standard cells              report.json placed_cells                           22,924         23,235    +311
SLVT share (%)              spares/6_final.odb                                   15.4           15.2    -0.2
Hold buffers                spares/6_final.odb                                    984          1,214    +230
Cell area (um2)             report.json cell_area_um2                          3145.9         3166.6   +20.7
Utilization (%)             report.json utilisation_pct                          60.6           61.0    +0.4
Power, workload at TT (mW)  report.json power_mw                                2.176          2.209  +0.034
IR drop (%)                 report.json ir_drop_pct                             0.207          0.206  -0.001
IR drop (mV)                report.json ir_drop_mv                               1.45           1.44   -0.01
Clock insertion, clk SS     report.json clock_arrival_clk_func_SS_ns            222.9          224.9    +2.0
Clock insertion, clk TT     report.json clock_arrival_clk_func_TT_ns            165.0          166.4    +1.4
Clock insertion, clk FF     report.json clock_arrival_clk_func_FF_ns            132.2          133.3    +1.1
Clock skew                  report.json clock_skew_ns                            33.6           47.3   +13.7
Port skew                   report.json port_skew_ns                             18.3           25.3    +7.0
==========================  ========================================  ===============  =============  ======

The figures of lagoon_ddc are listed below, from sign-off run
lagoon_ddc_rec_stall and sign-off run lagoon_ddc_1200. Slack, insertion and
skew are in ps.

==========================  =========================================  ====================  ===============  ======
Figure                      Source                                     lagoon_ddc_rec_stall  lagoon_ddc_1200  Change
==========================  =========================================  ====================  ===============  ======
Sign-off verdict            report.json verdict                                        PASS             PASS    same
Checks not run              report.json not_run                                        none             none    same
Period, clk                 report.json period_clk_ns                                 889.0            833.0   -56.0
Period, hclk                report.json period_hclk_ns                               4000.0           4000.0    +0.0
Setup slack, func SS        report.json setup_slack_func_SS_ns                         +0.2             +2.4    +2.2
Setup slack, func TT        report.json setup_slack_func_TT_ns                       +121.1           +117.2    -3.9
Setup slack, func FF        report.json setup_slack_func_FF_ns                       +180.5           +173.5    -7.0
Setup slack, shift SS       report.json setup_slack_shift_SS_ns                      +482.8           +455.1   -27.7
Setup slack, shift TT       report.json setup_slack_shift_TT_ns                      +613.9           +567.8   -46.0
Setup slack, shift FF       report.json setup_slack_shift_FF_ns                      +685.2           +620.5   -64.8
Hold slack, func SS         report.json hold_slack_func_SS_ns                         +26.8            +21.1    -5.7
Hold slack, func TT         report.json hold_slack_func_TT_ns                         +17.0            +11.8    -5.2
Hold slack, func FF         report.json hold_slack_func_FF_ns                          +6.7             +0.3    -6.4
Hold slack, shift SS        report.json hold_slack_shift_SS_ns                        +26.8            +21.1    -5.7
Hold slack, shift TT        report.json hold_slack_shift_TT_ns                        +17.0            +11.8    -5.2
Hold slack, shift FF        report.json hold_slack_shift_FF_ns                         +6.7             +0.3    -6.4
Standard cells              report.json placed_cells                                 29,226           28,785    -441
SLVT share (%)              rec_stall/6_final.odb                                       0.0              5.0    +5.0
Hold buffers                rec_stall/6_final.odb                                     4,048            4,050      +2
Cell area (um2)             report.json cell_area_um2                                4268.2           4246.0   -22.2
Utilization (%)             report.json utilisation_pct                                77.1             77.1    -0.0
Power, workload at TT (mW)  report.json power_mw                                     90.862           94.146  +3.284
IR drop (%)                 report.json ir_drop_pct                                   1.548            1.628  +0.079
IR drop (mV)                report.json ir_drop_mv                                    10.84            11.39   +0.56
Clock insertion, clk SS     report.json clock_arrival_clk_func_SS_ns                  498.8            497.2    -1.7
Clock insertion, clk TT     report.json clock_arrival_clk_func_TT_ns                  376.5            373.5    -3.0
Clock insertion, clk FF     report.json clock_arrival_clk_func_FF_ns                  306.7            303.3    -3.4
Clock insertion, hclk SS    report.json clock_arrival_hclk_func_SS_ns                 124.6            125.3    +0.6
Clock insertion, hclk TT    report.json clock_arrival_hclk_func_TT_ns                  90.6             91.1    +0.6
Clock insertion, hclk FF    report.json clock_arrival_hclk_func_FF_ns                  71.6             72.1    +0.5
Clock skew                  report.json clock_skew_ns                                  51.1             51.7    +0.5
Port skew                   report.json port_skew_ns                                   31.1             17.8   -13.3
==========================  =========================================  ====================  ===============  ======

5.4 Open items
--------------

- A single ``make signoff-1200`` at 1b61473 from an empty folder was not
  run. The clean build at ee8adea failed the top's ``crossings`` check and
  the level targets' database path; both were fixed without touching a
  database, and those steps ran again in the same folder (record of run
  lagoon_ddc-15, section 2).
- The top's hold at FF is +0.3 ps at sign-off and +0.1 ps in flat timing.
- The tile's synthesis at 833 ps equals that at 889 ps, so the grade's
  gain comes from placement, repair and the ECO.
- The tile's ECO routes only on its second attempt, after DRT-1231 on one
  untouched pin.
- The grade's tree took about 4,000 hold buffers at the top, as the 1.125
  GHz grade's did, and the testbench items of releases 1.1 to 1.3 stay
  open as listed there.

6 Release 1.5, power and area recovery
======================================

Release 1.5 (specification, section 16) is the 1.125 GHz block rebuilt
from RTL with release 1.3's function, the same outlines, limits, period
and constraints, to give back the hold cells and the idle SRAM clock
power of release 1.3. It is built by ``make signoff-lp`` and signed off
as ``ddc_tile_lp`` and ``lagoon_ddc_lp``. The released builds read the
same inputs as before: ``make lp-released-unchanged`` finds the 9 tile
and 13 top stage hashes of the 1.125 GHz grade and the 10 and 14 of the
1.2 GHz grade equal to their builds' (runs lagoon_ddc-13 and
lagoon_ddc-16), and no ECO input changed since release 1.3.

6.1 Commits and run
-------------------

The release's commits and runs are listed below.

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    bcd7970
Runs              lagoon_ddc-17 (first build, top not signed off),
                  lagoon_ddc-18 (closure trials and the release build)
Databases         ``make signoff-lp`` from an empty build folder at 4c16180;
                  the top's ECO stage made again in the same folder at
                  84688b2 after the first ECO failed sign-off; ``make
                  signoff-lp`` again in that folder at bcd7970, which made
                  no flow stage, for sign-off, views, checks and hand-off
Build             ``make signoff-lp``
================  ===========================================================

One ``make signoff-lp`` from an empty folder that passes at a single
commit has not been run: the build of record made its top ECO stage twice
(run lagoon_ddc-18, section 4).

6.2 Change
----------

The changes are listed in the specification, sections 1 and 16.4: the
tile's chains stitched by clock branch and ended at the flops nearest
their pins, hold repair with the kit's HB delay cells, setup repaired to
30 ps in the tile, the top's hold margins, the recovery's own top ECO
(repair on global-route parasitics, no BUFx2 or BUFx3 from slew or setup
repair, hold again on the extraction), the clock gates of the record
spill and coefficient SRAMs, and the 1.2 GHz grade's record FIFO change
in the recovery's own RTL patch. The plan's review and the closure's
findings are design review section 10 (L1 to L18).

6.3 Results
-----------

The figures of both levels against release 1.3 and run 17, the hold
census, the power by group and the own targets are in run lagoon_ddc-18's
record, sections 5 and 6. In short:

======================  ==================  ==================  ==================  ==================
Figure                  Tile 1.3            Tile 1.5            Top 1.3             Top 1.5
======================  ==================  ==================  ==================  ==================
Hold cells              984                 397                 4,048               1,379
Cell area (um2)         3,145.9             3,124.5             4,268.2             4,087.1
Power at TT (mW)        2.176               2.100               90.86               84.27
Setup SS / hold FF      +27.7 / +9.9 ps     +37.3 / +10.9 ps    +0.2 / +6.7 ps      +1.2 / +8.1 ps
IR drop                 0.21%               0.18%               1.55%               1.58%
Sign-off                PASS                PASS (--release     PASS                PASS (--release
                                            PASS, 28)                               PASS, 30)
======================  ==================  ==================  ==================  ==================

Shift-mode setup is held to the figures stated for the recovery (tile
+27.7, top +0.2 ps) in both modes, as its targets give one figure a level.
Release 1.3's own shift figures (+2,274.5 and +482.8 ps) are shown beside
them by ``make lp-targets`` as information. The first reading of the
targets (run lagoon_ddc-17) held shift mode to those figures, which was
stricter than the targets asked. The top's shift setup is +443.0 ps and
the tile's +2,311.2 ps.

The top's IR drop of run 17 (1.87%, on VDD) sat at the left end of the
rows between the ``gen_lane[4]`` line-buffer SRAM and the first strap,
where five BUFx12 of the ``clock_spine_0`` and pixel clock roots shared
one rail stub (54.2 uW against 28.2 uW on release 1.3's worst stub). The
grid and power did not change, and the SRAM gates and trim buffers were
ruled out. The release build reads 1.58%.

The pictures below mark every hold cell in green, release 1.3's above the
recovery's (``make lp-png``). The recovery's top is shown as release 1.6
built it (run lagoon_ddc-19, 1,409 hold cells); its tile is the same in
both releases.

.. image:: lp_top_before.png
.. image:: lp_top_after.png
.. image:: lp_tile_before.png
.. image:: lp_tile_after.png

6.4 Open items
--------------

* One clean ``make signoff-lp`` that passes at a single commit is not
  done (section 6.1). The next build runs the ECO of this release from
  the start.
* The recovery's top ECO gives up its swaps on the routed wires, since
  extraction inside the ECO dropped the router's patches; a round on a
  database that an earlier ECO round rerouted stops (RSZ-0074, or the
  router's guide mismatches).
* The tile tree's balancing still pads the ``u_gate_u3`` branch (45 to 50
  ps of skew on the kernel paths), which the 30 ps repair margin covers
  but does not remove.
* The SRAM savings rest on the kit's typical-only fakeram view and are
  estimates.

7 Release 1.6, record FIFO and fabric-side repairs
==================================================

Release 1.6 repairs three faults that releases 1.0 to 1.5 carry, in both
grades: a sink stall that starves the record FIFO's output and then loses
records for as long as the stream lasts, a fabric reset in the data phase
of a write that makes the slave perform it with the bus contents, and the
first transfers after ``hresetn`` rises that end with ERROR when ``rst_n``
rose earlier. The repairs are patches that both grades' sources take after
their own (``flow/repair/fifo.patch`` and ``bus.patch``), with the tests
of ``flow/repair/bench.patch``. Both grades' tops were laid out again from
RTL by their own targets on the same outlines, constraints and flow
settings. The tiles' sources are unchanged, and both tiles were built
again to the same databases.

7.1 Commits and run
-------------------

The release's commits and run are listed below.

================  ===========================================================
Item              Value
================  ===========================================================
Release commit    4b59952
Run               lagoon_ddc-19
Databases         In one build folder: both tiles' flows at 1ecee9f, whose
                  tile inputs are the repaired commits' own; ``make
                  signoff-lp`` and ``make signoff-1200`` at 3e6a424 (the
                  RTL repairs) for both tops' flows; both again at 87c5016
                  (the repair's testbench) for the sign-off runs, checks and
                  hand-off views, which completed the 1.2 GHz grade; the
                  recovery's top ECO stage made again at 2e54a16, 5e17506
                  and 4b59952, each changing only that ECO's script, and
                  its sign-off, checks and views by their own targets at
                  4b59952
Build             ``make signoff-lp`` (1.125 GHz) and ``make signoff-1200``
                  (1.2 GHz)
================  ===========================================================

Run lagoon_ddc-20 built the release again with one ``make signoff-lp``
and one ``make signoff-1200``, side by side from an empty folder at commit
57ff72b, which changes only documents and one comment of the recovery's
top ECO script after 4b59952. Every step passed at the first try, all four
sign-off reports give run lagoon_ddc-19's figures and check statuses (the
RTL simulation's run time aside), and ``signoff run --release`` passes on
all four configurations at 57ff72b.

7.2 Change
----------

The record FIFO reads its SRAM ahead of a write whenever its flop queue
has room, and records that arrive meanwhile wait in a four-entry tail,
which moves straight into the queue once the SRAM is empty (specification,
section 7.2). A write takes ``hwdata`` at the first edge of its data
phase and launches two ``hclk`` edges later, and the reset flag's
acknowledge follows the flag in a fabric reset too (specification,
sections 9.2 and 9.3). The FIFO holds 269 records (``REC_HIGH``), a
write takes one wait state more than a read, and an access whose address
phase is sampled less than 35.1 ns after ``rst_n`` rises can still end
with ERROR (interface description, sections 4.1, 4.2 and 4.4). The
recovery's top ECO no longer removes buffers in setup repair and sizes up
the drivers of pins that its extraction reads over their slew limit (run
lagoon_ddc-19, section 3).
The findings are design review section 11 (F1 to F3), and the tests are
in the verification notes, section 2.5.

7.3 Results
-----------

The tops' figures against the releases before them are listed below.
The tiles' timing, area and cells equal releases 1.4's and 1.5's; their
power, taken over the workload run's stream, reads 2.144 and 1.995 mW
(2.209 and 2.100 before), because the repaired writes move the stream's
start.

========================  ==================  ==================  ==================  ==================
Figure                    1.2 GHz, 1.4        1.2 GHz, 1.6        1.125 GHz, 1.5      1.125 GHz, 1.6
========================  ==================  ==================  ==================  ==================
Cells at synthesis        20,207              21,109              20,226              21,066
Cell area (um2)           4,246.0             4,356.2             4,087.1             4,249.5
Setup SS / hold FF        +2.4 / +0.3 ps      +3.3 / +7.2 ps      +1.2 / +8.1 ps      +5.4 / +8.6 ps
Power at TT (mW)          94.15               93.75               84.27               83.73
Sign-off                  PASS                PASS, 28            PASS                PASS, 28
========================  ==================  ==================  ==================  ==================

``signoff run --release`` passes on all four configurations in a clone
beside the lock: ``ddc_tile_lp`` (28 passed) and ``lagoon_ddc_lp`` (30) at
4b59952, ``ddc_tile_1200`` (28) and ``lagoon_ddc_1200`` (30) at 2e54a16,
which differs from 4b59952 only in the recovery's top ECO script. Flat
timing passes on both grades. ``make lp-targets`` meets all 21 of the
recovery's targets, with 397 and 1,409 hold cells (397 and 1,379 in
release 1.5). The recovery's top picture of section 6.3 is release
1.6's.

7.4 Open items
--------------

* Releases 1.0 to 1.5 keep the three faults. Release 1.3's top
  (``lagoon_ddc_rec_stall``), the 1.125 GHz block's metal-only line, is
  not laid out again: its ECO scripts (``make signoff-rec-stall``) run at
  commit 86d606f, and the 1.125 GHz block with the repairs is the
  recovery's configuration (``lagoon_ddc_lp``).
* ``make lp-released-unchanged`` was not run: it needs release 1.4's
  build folder, which this machine no longer holds. The repairs change
  the 1.2 GHz top's sources, so its top stage hashes can no longer equal
  release 1.4's.
* While its SRAM holds records, the FIFO refuses about one arriving
  record for each record that the sink takes, so a sink that takes fewer
  records than arrive now loses records to the merge tree where releases
  1.0 to 1.5 filled the SRAM first (a held storm reaches ``REC_HIGH`` 13,
  against 258; specification, section 7.2).
* The ERROR window after ``rst_n`` rises (an address phase sampled less
  than 35.1 ns after it) is stated, not removed. The bound rests on its
  derivation (specification, section 9.3): no test of the testbench
  samples accesses late in that window after a reset that met a
  completed access, the case that makes the window longest.
* At 5e17506 the recovery's tile flow began again from synthesis with no
  stage hash changed, and was stopped before it reached the results that
  sign-off reads; the cause is not known (run lagoon_ddc-19, section 3).
  It did not recur in the clean run lagoon_ddc-20.
