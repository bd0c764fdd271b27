.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

=====================================
Lagoon-DDC design review
=====================================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading alone. Each
finding below gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. Runs are named as in the
testbench (``+test=NAME``) and in the runs table.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The centre at column 511 waited for the next line, so a gap after a line delayed its record past 14 cycles, and the last line of every swath was never compared.
     - high
     - Column 511 is evaluated in the cycle after the line's last pixel. The first line of a swath evaluates the previous swath's last line, and a stop flushes the stored line.
     - ``gaps`` (idle cycles after column 511, swath change with a defect on the last line), ``workload`` (latency figure including column 511, flush at stop)
   * - R2
     - One cycle of ``rec_ready`` low sent records into the single-port FIFO SRAM, halving the record rate for good; a sink waiting for ``rec_valid`` could deadlock.
     - high
     - An eight-entry flop queue feeds the output register and the SRAM takes records only while it is full. The output register loads whenever it is empty.
     - ``storm``, ``backpressure`` (short and long stalls, sink that waits for ``rec_valid``)
   * - R3
     - The shipped ``fakeram_256x64`` model ORs writes into the old word.
     - medium
     - Plain models of both SRAMs behind the wrappers.
     - every testbench run; ``regs`` writes a bank word twice with different data and reads it
   * - R4
     - Kernels were never loaded at start, so the programmed kernels never reached a tile and a bank write made while stopped was lost.
     - high
     - Setting ``RUN`` loads blocks 0 and 1 before ``READY``; clearing it writes both sets back before ``IDLE``. Bank writes only while idle.
     - ``workload`` followed by ``restart`` (program, start, stop, read back, start again)
   * - R5
     - A misplaced line mark ran a block on another block's kernel and wrote it into the bank.
     - high
     - A misplaced or missing line mark is a framing error: evaluation stops, the swap in flight completes, both sets are written back and blocks 0 and 1 are reloaded.
     - ``framing`` (short line, long line, line mark during a kernel swap, swath mark without line mark)
   * - R6
     - A reset asserted asynchronously could clear an address register one edge before its write enable, and a short compute reset was never seen by the fabric side.
     - medium
     - ``reset_sync`` synchronizes both edges. A compute reset sets a sticky flag that the fabric side acknowledges before it ends an access with ERROR.
     - ``reset_compute``, ``reset_fabric``
   * - R7
     - Stage F3 held a 30-bit add, the subtraction, the rounding and the saturation, about 800 to 1,050 ps at SS, while U2 was a third full.
     - high
     - m and the rounding constant enter the F2 tree as rows, F3 is one add and saturation, U1 holds the cloned quantized error.
     - per-stage loop slack and cloning record of the routed tile after its ECO: F3 +165.2 ps, worst stage F1 +27.6 ps (run ddc_tile-03)
   * - R8
     - A spine column of three SRAMs drops about 2.8% with one source point per bump, against the top's 2.2%.
     - medium
     - Each bump is given to sign-off as source points along the M9 straps under its pad; the M8 and M9 mesh is sized for the spine.
     - ``ir`` check of the routed top: 1.72% on VDD and 1.59% on VSS against 2.2% (run lagoon_ddc-07)

3 Second review
===============

The cases of the second review are listed below. Each held for the plan
and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clearing ``RUN`` in mid-line flushed a line buffer that mixed two lines, with kernels of the wrong blocks, and wrote the damaged kernels back.
     - high
     - A flush is made only at a line boundary with a complete line stored. Otherwise the stop acts as after a framing error.
     - ``stop_mid`` (stop after column 299, bank read back)
   * - S2
     - The first AHB transfer after ``hresetn`` rises was accepted while the slave was still in reset, and ended OKAY without being performed.
     - high
     - The address-phase capture flops are outside the synchronized reset, and the slave holds ``hreadyout`` low until it leaves reset and performs the access.
     - ``reset_fabric`` (write in the first cycle after ``hresetn`` rises, read back)
   * - S3
     - After a short stall, a burst sent through the FIFO SRAM alternated write and read and dropped about half the burst while the SRAM was nearly empty.
     - medium
     - From release 1.6 an SRAM read takes priority over a write whenever the flop queue has room, and records that arrive meanwhile wait in a four-entry tail that moves straight into the queue once the SRAM is empty. Releases 1.0 to 1.5 gave the write priority, which kept the burst whole but left the output empty after the stall (finding F1 of section 11).
     - ``backpressure`` (a 216-record burst from one tile with a 12-cycle stall: no record dropped, and from release 1.6 no output gap beyond two cycles)
   * - S4
     - A two-cycle compute reset just before a request let the write be performed while the access ended with ERROR.
     - high
     - No request is accepted until the flag is acknowledged and the request seen low. A completed access's acknowledge survives the reset and wins over the flag.
     - ``reset_compute`` (short reset during a write, outcome read back against the response)
   * - S5
     - ``reset_sync`` was described as asserting asynchronously in one place and as synchronizing both edges in another.
     - medium
     - ``reset_sync`` is two flops with no asynchronous pin, synchronizing both edges.
     - equivalence and structure checks of the netlist (no asynchronous reset pin); ``reset_compute``

4 Closure review
================

The committed run records of the first full pass (run lagoon_ddc-07) were
read once more, without new runs, before closure. Each finding below gives
the failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's tree was the stock builder's, trimmed to the tiles' pins plus their insertion: mean arrival 603 ps at SS, skew 98 ps, 117 ps of clock slew at TT on leaf nets that trimming left long, record FIFO port registers 52 ps from the mean (hold -25.3 ps from ``rec_ready`` into ``rec_valid``) and tile 5's pin 90 ps late.
     - high
     - A trunk laid by script (``clock_trunk.tcl``) from the west ``clk`` pin along the spine to a node in each tile column, which drives the column's two tile pins and, through a one-buffer delay line, the column's spine tree. Branches are then trimmed as before.
     - ``clocks`` check of the routed top: clock slew 39.5 ps at TT, port registers 22.0 ps from the mean, skew 44.0 ps, latency 493.0 ps at SS; ``make top-clock-report``: tiles' pin plus insertion -14.1 to -3.4 ps from the mean (run lagoon_ddc-08)
   * - C2
     - The compute chains ran through a top-level segment into the tile, so stitching rewired the tiles' scan inputs, which the ``equiv`` and ``rtl`` checks count as macro inputs that differ from the RTL.
     - medium
     - Each compute chain enters its tile first (port, tile chain, spine segment, port), as the architecture now gives, so the tiles' scan inputs keep their RTL drivers.
     - ``equiv`` 6 of 6 and ``rtl`` 6 of 6 items, scan shift simulation of all 17 chains (run lagoon_ddc-08); both 'tool:' rows removed
   * - C3
     - The record merge stored the constant tile bits 61 to 63 in its queues. Synthesis removed or merged them, and with those registers listed as retimed 19 registers stayed unproved.
     - medium
     - Each merge stage appends the side it served as its new top bit, so no stage stores a constant bit. The 19 were diagnosed on the old netlist: the check left them unmatched (not differing) because the 16 rewired tile scan inputs (C2) stopped its random runs, and a side-by-side simulation of the old RTL and netlist over 16 seeds of 100,000 cycles found no difference at the ports.
     - ``rtl`` check of the new synthesis; bench, coverage and mutants again (commit 78da2cd)
   * - C4
     - Flat timing read 1,844 drivers without parasitics and missed by 42.4 ps into tile 7 where the top, through the tile's view, read 28.3 ps.
     - medium
     - Flat timing fails on any loaded driver without parasitics; the 1,844 had no load and no wire. The view's optimism at that input was traced term by term: 38.7 ps, of which 28.0 ps from characterising the view at an ideal input slew and 14.2 ps from the SDC's derates, which the view leaves out. A view written at 90 ps of input slew with derated margins agreed within 0.9 ps; it is not adopted yet, because new views restart the top at its clock tree.
     - ``make checks-flat-timing`` (run lagoon_ddc-08); the view trial is in the run record
   * - C5
     - The routed top missed setup by 28.3 ps on the record merge and had 45 pins over the 320 ps slew limit, up to 729 ps at 45 fF.
     - medium
     - Repair in placement and after global routing keeps a 20% slew and capacitance margin. The trunk brings the mean arrival from 643 to 500 ps at the clock tree, so less of each path's clock is derated.
     - ``slack`` and ``electrical`` checks: before the ECO setup -27.8 ps on 5 endpoints (28 in run 07) and 1 pin at 323.6 ps (45 up to 729 ps); after the ECO's 26 threshold-voltage swaps both pass, with the whole run's SIGNOFF PASS (run lagoon_ddc-08)
   * - C6
     - The ECO's detailed routing stopped with DRT-1231 on the SE pin of a flop that the ECO had not touched.
     - medium
     - On DRT-1231 the ECO stage removes the wires of the nets of the pins named in its log and routes again, at most four times. Before any routing it swaps RVT cells on failing paths and slew drivers to their LVT twins, which share the layout.
     - ECO of runs lagoon_ddc-07 and -08: the retry gets past each named pin, but the stop recurs on other untouched scan pins (SE, then SI); the ECO stage now swaps threshold voltages first and keeps the routing when that meets every margin, which run 08 did. A routing ECO is still exposed
   * - C7
     - The coefficient loop holds F1 at +27.6 ps while F2 and F3 hold +147 and +165 ps.
     - low
     - The tile was not rebuilt, so the F1/F2 boundary stays; the stage table shows that F1's worst path starts in the window's kernel-set select and loses 13.8 ps to the clock.
     - ``make tile-analysis`` (run ddc_tile-03)

5 Release review
================

Rows R1 to R4 come from reading the committed run records, reports,
scripts and layout picture of the two signed-off databases (runs
ddc_tile-03 and lagoon_ddc-08, ECO variant) once more, without new runs,
before release 1.0. Rows R5 to R7 come from the clean builds of run
lagoon_ddc-09, the first top built on the tile views of commit 802ff39,
and row R8 from the clean builds of run lagoon_ddc-10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flat timing misses by 14.5 ps at SS into ``u_tile_0/scan_in[1]``, where the top through the tile's SS view reads +58.6 ps; the views are optimistic elsewhere too (15.9 ps setup out of an output, 14.8 ps hold into an input, 11.0 ps hold out of an output).
     - high
     - The view script writes derated checks at a data slew of 90 ps (SS) and 60 ps (FF), that slew as each input's ``max_transition``, a 5 ps setup guard and an earlier clock-to-output arc per output; the specification bounds the views' optimism at 5 ps, and flat timing compares every crossing against that bound. The top is to be built again from its floorplan on the new views.
     - ``make checks-flat-timing`` and its self-test (an optimistic view fails, 57.8 ps); run ddc_tile-04 on the top of run 08; run lagoon_ddc-09, the first top built on the new views: flat setup +5.0 ps, hold +4.8 ps, every tile input within the slew limit, 2 of 15,168 crossing checks over the bound (R7); run lagoon_ddc-10: flat setup +2.2 ps, hold +9.0 ps, the worst of run 09 within the bound (2.4 ps), 2 crossing checks over it by the check's pin slacks (R8). Closed: the clean build of commit 57287bb passes flat timing with every view within 3.0 ps
   * - R2
     - ``make signoff`` runs its steps one after another and takes about six hours, with no margin within a working session.
     - medium
     - Independent steps run side by side with pinned thread counts; each step's make runs one job at a time, because the flow's Makefile is not safe in parallel; each step's time and peak memory are written to ``build/steps/steps.txt``.
     - Run lagoon_ddc-09: ``make signoff`` from a clean checkout ran end to end in 1 h 55 min on the serial path (steps and peak memory in the record), and stopped only at the top's sign-off (R6). Closed for the build itself; the release still needs one clean build that passes
   * - R3
     - Hold repair after the tree put delay cells on the pixel input paths (up to eight on ``pix_ref[78]``) from a clock estimate that ran late.
     - medium
     - Measured: the placement estimate of clock wire capacitance is above the routed value (0.795 of it on the pixel clock nets), so the estimate runs late; on the routed top 115 of 178 port paths with delay cells need them at FF and 63 do not.
     - ``make top-port-hold`` on run lagoon_ddc-08 (ECO), run ddc_tile-04. Open: the spare cells stay until the repair reads a better estimate
   * - R4
     - The ECO's routing pass stops with DRT-1231 on scan pins that it did not touch, so an ECO that adds cells does not route.
     - medium
     - Cause found in run lagoon_ddc-10: clock tree synthesis gives 160 clock nets non-default rules, and a new router session that reads the routed top back reports 552 spacing markers on those nets (0 with the rules cleared); the ECO's repair iterations ripped up nets round them until DRT-1231. The ECO sets those nets' rules aside while it routes and back after (commit b93e21f); it stops if it would reroute such a net. Pin access and layer settings were compared and are the same in both sessions.
     - Closed: the clean build of run lagoon_ddc-10 at b93e21f routed the ECO's 28 nets in its first attempt (3 iterations, 0 violations), where the same database stopped twice at 25d3b98; the top then gave SIGNOFF PASS (DRC, LVS, routing pass)
   * - R5
     - The top's repair leaves nets into the tiles over the views' input slew limit: five tile scan inputs at 230 to 300 ps against 90 ps (SS) and 60 ps (FF), over 180 um wires on M2, and setup -11.5 ps at global route into ``u_tile_4/scan_in[0]`` (clean build at 73fd1d4).
     - high
     - ``tile_nets.tcl`` repeats the nets at tile pins at 80 um of wire, with every other net held, after the flow's repair in placement and before the repair after the tree; global routing is resistance-aware. Keeping every buffer through repair was tried and missed by 15.5 ps after the tree.
     - ``post_grt.tcl`` report at global route (0 tile inputs over the limit) and flat timing of run lagoon_ddc-09 (worst input slew 75.5 ps SS, 51.0 ps FF; setup +5.0 ps)
   * - R6
     - The spine's M5 straps stop at the SRAM grid's 1.08 um halo, so the rail of the row next to an SRAM has no via for 43.2 um; sign-off read a 2.83% VSS drop there (limit 2.2%) on the clean build at 8fe0da0, where run 08 read 1.64% on the same grid.
     - high
     - The halo is 0.54 um at the SRAMs' lower and upper edges; the floorplan stops on any rail with more than 12 um between vias (``scripts/rail_gaps.tcl``).
     - The check on the old grid finds the five rails (43.2 um), on the new grid none over 6 um; ``make top-rail-gaps-selftest`` sees it fail on a damaged grid. Closed: the clean build of run lagoon_ddc-10 passes ``ir`` with 1.42% on VDD and 1.55% on VSS
   * - R7
     - A tile output that drives a long wire is timed later in flat timing than through the view, whose arcs are characterised for a lumped load: 6.9 ps at FF out of ``u_tile_7/coef_wb_data[17]`` (slew 156 ps at its far loads), over the 5 ps bound (run lagoon_ddc-09).
     - medium
     - The tile-pin repeaters of R5 cover the outputs too (commit 490b946).
     - Closed: in run lagoon_ddc-10 the worst ``coef_wb_data`` crossing is 2.4 ps optimistic (``u_tile_7/coef_wb_data[40]``, FF)
   * - R8
     - Flat timing's crossing check reads the SS view 6.9 ps optimistic at setup out of ``u_tile_2/det_valid`` (run lagoon_ddc-10), where the same output of the other seven tiles reads 4.1 to 6.5 ps pessimistic.
     - medium
     - Path reports of the same sessions: the worst flat path through the load that sets the figure has 178.3 ps of slack, the flat pin slack that the check reads 166.0 ps, the top alone 172.9 ps by both; by path the view is 5.4 ps pessimistic. On 90 pins of two tiles the two measures differ by -42.8 to +12.3 ps flat and up to 11.6 ps either way in the top alone, and are equal with clock reconvergence pessimism removal off. The check times the crossings without that removal (commit 57287bb), whose credit lies on the top's tree above the tile's branch in both sessions.
     - Closed: the clean build of commit 57287bb passes flat timing (every view within 3.0 ps at 15,168 crossing checks), and the self-test still fails on the 30 ps optimistic view


6 Release 1.1 review
====================

The ``REC_HIGH`` change was worked through against the specification,
the routed top of release 1.0 and the ECO's trials (run lagoon_ddc-11)
before its clean run. Each row gives a case that broke a step of the ECO
or that the ECO leaves open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - Random patterns reach the AHB slave's decode of 0x044 about once in 10^5, so the difference tool saw ``u_ahb_slave.state[3]`` changed at one seed only, and a patch without the decode change passed its own verification.
     - high
     - ``eco/rec_high/focus.json`` holds the decode, and a ``REC_HIGH`` read at the bridge, in pattern blocks of their own, for the comparison and the verification.
     - Seeds 1, 2 and 3 find the same 12 changed points (``hresp``, ``state[1]``, ``state[3]``, ``response_read_data[8:0]``) and the same patch; sign-off's ``equiv`` passes on the patched top
   * - E2
     - Copying the new cones rebuilt the read mux bit by bit: 318 cells, and 154 cells of release 1.0 left driving nothing.
     - medium
     - ``eco/rec_high/rectify.v`` ORs the ``REC_HIGH`` term into the old read data of ``response_read_data[8:0]``.
     - The patch holds 211 cells with the registers; 3 old cells of the decode drive nothing and stay in place (frozen placement). ``equiv`` passes
   * - E3
     - A scan join ahead of the nearest flop put the new flops between the two stages of ``u_reg_bridge.u_sync_request``.
     - high
     - ``eco.tcl`` never joins where the next stage's D input comes from its scan predecessor.
     - ``crossings`` passes on the ECO's top; the scan shift simulation passes all 17 chains
   * - E4
     - The ECO's detailed routing stopped with DRT-1231 on the SI and SE pins of untouched flops up to 2.5 um from a new cell, and a retry kept the stopped route's wires as fixed with 164 violations.
     - high
     - The nets of the cells abutting a new cell and the scan nets of the flops within 3 um are rerouted with the ECO's nets; a retry starts every rerouted net again.
     - The trial at commit 03866d8 routed in its first attempt, 0 violations
   * - E5
     - Unsized synthesis cells across the spine missed setup by 605 ps at SS into ``record_high[8]`` and left 37 new pins over the slew limit.
     - high
     - The new logic is repaired on placement parasitics with every cell and net of release 1.0 held, each old net that feeds new cells doing so through a buffer of its own; the occupancy is registered before the compare, so ``REC_HIGH`` follows a change one edge later; release 1.0's timing ECO swaps the last cells.
     - Clean run of run lagoon_ddc-11: the repair took setup to -63.2 ps and 3 slew pins; the occupancy registered in the RTL patch took it to -10.6 ps and no slew pin; release 1.0's timing ECO (30 threshold-voltage swaps) closed it, SIGNOFF PASS with setup +0.2 ps
   * - E6
     - Release 1.0's clock wires lie closer than their non-default rules' spacing at 873 shapes against rails and 160 against other nets, all within the kit's spacing; a new router session reads 552 to 556 markers there.
     - medium
     - Cause: the router tapers rule nets within three tracks of their pins and skips the rule's spacing there, a flag that the database does not keep. The ECO keeps setting the rules aside while it routes, and counts its own wires that come closer than a rule's spacing.
     - ``make rec-high-ndr-spacing``: 121 of the ECO's shapes closer than a rule's spacing, none below the kit's. Open: Lagoon-DDC release notes, sections 1.4 and 2.4

7 Release 1.2 review
====================

The spare-cell change was worked through against the routed tile of
release 1.0 and the routed top of release 1.1 in the trials of run
lagoon_ddc-12. Each row gives a case that broke a step of the ECO or that
the ECO leaves open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - The scan flop carries M2 in its pins and obstructions. Placed in free sites alone, the tile's spares left 297 violations after the router's first pass, 148 of them shorts, and 86 of those between another net's wire and a spare cell's own shapes.
     - high
     - ``eco/spares/wire_map.py`` lists, for each row, the flop origins at which its M2 would meet a wire, and ``spares.tcl`` places no flop there.
     - Tile trial: no short between a spare cell and another net's wire in the router's first pass
   * - S2
     - A tie wire must reach its pins past fixed wires. Routed in a copy of the database in which every other net was a special (fixed) net, 25 violations stayed that the router could not repair, the route took 12 minutes and the session crashed when it ended.
     - high
     - Dropped. A group is placed as four runs of abutting cells, each with its own TIELO, where one M2 track over the run is free of other nets' wires, within 10 um of its point. The tie nets are routed in the database itself, where the router may move wires in the way.
     - Tile trial: 24 violations in the router's first pass, against 297 with cells placed in free sites alone. The wires the router moves are counted by ``frozen`` (nets rerouted)
   * - S3
     - ``global_connect`` skips dont-touch cells (ODB-0383), so the first placement left every spare cell without its supplies.
     - high
     - Supplies are connected before the spares are marked dont-touch.
     - ``lvs`` and ``power`` pass on both levels
   * - S4
     - The router moved wires of other nets that lay in a tie net's way, among them a clock leaf net of the tile whose non-default rule was set aside while it routed, so that its new wires keep only the kit's spacing.
     - medium
     - Open. The rules stay set aside because a new router session reads the tapered pin wires of release 1.0's clock nets as violations (E6). The moved nets are counted, and sign-off's timing, ``drc`` and ``frozen`` judge the result.
     - ``make spares-ndr-spacing`` counts the new shapes closer than a rule's spacing; open in the Lagoon-DDC release notes, section 3.4
   * - S5
     - On a 4 x 4 grid a tile group at the core's south edge lay 8 um off its point, and 12 cells were up to 21.7 um from any group.
     - medium
     - A 5 x 4 grid, whose points leave 3.8 um for a group's offset.
     - ``make spares-reports``: reach within 20 um on both levels
   * - S6
     - A top grid point inside an SRAM or tile has its group at the nearest free sites beside the macro, farther from its point.
     - low
     - Reach is measured to each group's bounding box on the placed layout, not assumed from the grid.
     - ``make spares-reports``; the self-test sees the report fail with one group taken out

8 Release 1.3 review
====================

The ``REC_STALL`` change was worked through against release 1.2's routed
top in the trial of run lagoon_ddc-13 before its clean run. Each row gives
a hazard of the metal-only ECO and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - The new flop adds a sink to a leaf net of the compute clock tree, and that net is routed again, so the arrival at its other 24 sinks can move and the leaf's skew grow.
     - medium
     - The flop takes ``clock_trim_238_net``, 1.9 um away, which clocks the record, record-drop and pixel-drop counters without a gate, as the RTL clocks the flag. The leaf has no non-default rule, and no other clock net is routed.
     - ``make rec-stall-leaf-report`` (arrivals and skew at SS and FF, before and after), sign-off's timing and clock checks, ``make rec-stall-clock-report``
   * - M2
     - The flop joins scan chain 11 between ``record_drop_count[98]`` and ``[97]``, which changes the chain's length and order, and a shift path through a new flop can miss hold.
     - medium
     - Both neighbours sit on the same leaf net as the new flop, so the shift paths see no skew between them. ``SE`` joins the next flop's scan-enable net.
     - ``make rec-stall-scan-sim``: chain 11 one flop longer than in release 1.2, every chain shifting; sign-off's hold in shift mode
   * - M3
     - The read data's bit 2 ends in release 1.1's AO31, whose old-data input is the top's most critical path (+2.4 ps in release 1.2). The first trial put an inverter and an OAI21 of the group (xp5 drive) after the AO31 and missed setup there by 31.8 ps. The decode reads nets of release 1.2 that were found by simulation, not by name.
     - high
     - The new term is merged ahead of the AO31 instead: the group's AOI22 and an inverter give (REC_HIGH term | new term) on the AO31's first AND input, and its other two are tied high by the group's TIEHI, so the old-data path keeps its gates and wires. The script refuses a source net whose driver differs, and the function is proved against the patched RTL's synthesis.
     - Sign-off's ``slack``, ``equiv`` and ``rtl`` on the ECO'd top; ``make rec-stall-nets``
   * - M4
     - The spare flop has no reset pin, so the flag must be cleared through its data input, and it holds an unknown value until the first clock edge in reset.
     - low
     - The clear term is release 1.2's net for ``!reset_n || start`` (a buffered copy beside the register file), the same synchronous clear as the counters', which the RTL gives the flag too. The flag is defined from the first edge in reset on, like every counter.
     - Bench ``reset_compute`` (flag 0 after ``rst_n``); ``equiv`` proves the next state
   * - M5
     - The router could move wires of nets that the ECO does not touch, or route a clock net with its rule set aside.
     - medium
     - Only the nets whose pins changed lose their wires. The rules of untouched nets are set aside while the router runs (E6), which keeps its repair off them.
     - ``make rec-stall-rerouted``: only the ECO's own nets moved; ``make rec-stall-ndr-spacing``
   * - M6
     - The SDC counts the ports' input budgets from the register that it takes for the mean clock arrival. The new flop moved the mean by 0.08 ps at SS and with it the reference, 2.18 ps later, so setup at SS fell from +2.4 to +0.2 ps on a path whose cells and wires are unchanged.
     - low
     - Open. Any added register can move the reference, so a metal-only change can't hold it. A reference named in the constraints would, but changes every configuration's budgets.
     - ``make rec-stall-port-reference``; ``make rec-stall-targets`` reports the miss (record of run lagoon_ddc-13, section 3)

9 1.2 GHz grade review
======================

The grade's plan (specification, section 15) was read against the
requirements by a reviewer who had no part in it, with the starting-gap
probe and the grade's trial databases of run lagoon_ddc-14. Each row gives
a concrete case worked through the plan, and the test or run that covers
it. The outcomes are in the run record of the grade's clean build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - ``rec_ready`` reaches ``u_rec_fifo.queue_write`` through the pop logic, which the late trim of the slot and output gates does not reach: after the tree repair left -21.6 ps there (trial with the trims), and -28.3 ps without them.
     - high
     - The grade's RTL patch forms the queue's steps for a free and a held output register and picks one by ``out_free`` last (specification, section 1). The trial top after the tree then met every check.
     - Sign-off's ``slack`` on ``lagoon_ddc_1200``; ``bench``, ``coverage``, ``mutants``, ``equiv`` and ``gatesim`` on the patched sources
   * - G2
     - The output register drives the ``rec_*`` ports, so it is a port register, which sign-off holds within 5% of the period (41.7 ps) of the mean arrival. Trimmed 60 ps late it sat 87.1 ps after the mean (608.6 ps against 521.5 ps in the trial's tree).
     - high
     - The late trims were dropped, and the RTL patch (G1) removes their cause. The grade uses the 1.125 GHz grade's tree and trim.
     - Sign-off's ``clocks`` (port skew) on ``lagoon_ddc_1200``; ``make grade-clock-report``
   * - G3
     - Chains are stitched before the tree, so they step into and out of the late slot branches: shift hold at FF read -86.4 ps at ``u_rec_fifo.gen_slot[2].value[7]/SI`` before repair, which took 3,819 hold buffers.
     - medium
     - The late trims were dropped (G2), but the trial without them still took 4,035 hold buffers after the tree, against 2,349 in the 1.125 GHz grade's flow, so the trims were not the main cause. The count is recorded in the grade's before-and-after table.
     - Sign-off's hold in shift mode; ``make grade-scan-sim``; ``make grade-compare``
   * - G4
     - The tile's synthesis at 833 ps gives the same netlist as at 889 ps (22,090 cells, the same statistics), so synthesis gains nothing for F1, which the probe puts at -28.3 ps on release 1.2's layout.
     - medium
     - F1 is closed by placement and repair at 833 ps and the routed ECO: the trial's routed tile read -11.4 ps, and its ECO met setup with three resized cells (+3.9 ps). Cloning ``u_window.operand_set`` stays in hand if the clean build misses.
     - Sign-off's ``slack`` on ``ddc_tile_1200``; ``make grade-tile-analysis`` (loop stages)
   * - G5
     - The tile's ECO hold margin of 6 ps equals the 4 to 6 ps by which hold inside the top's flat timing reads worse than the tile alone, so a tile at +6 ps can read 0 ps flat.
     - medium
     - The grade's margin is 8 ps.
     - ``make grade-flat-timing`` (every view within 5 ps, setup and hold in func and shift)
   * - G6
     - The compute reset into ``u_tile_2/rst_n`` is the probe's worst top path (-47.0 ps): its flop is clocked 32.5 ps after the mean behind three trim buffers, and a weak buffer takes 124.8 ps.
     - medium
     - Repair at 833 ps after the tree. The trial top after the tree had no violation on it.
     - Sign-off's ``slack`` on ``lagoon_ddc_1200``
   * - G7
     - Section 10 of the specification gave the chain order backwards (a top segment first), while the layout enters the tile first. Restitching to the text would break the premise of the scan input exception.
     - low
     - Section 10 corrected.
     - ``make grade-scan-in-fanout`` and its self-test
   * - G8
     - The setup false path from ``scan_in[0]`` to ``[15]`` outside shift holds only if those nets reach SI pins alone and their flops' SE follows ``scan_en``.
     - high
     - The check walks both routed levels and fails on any other load or on odd inversion parity; ``scan_in[16]`` and every hold check stay timed.
     - ``make grade-scan-in-fanout``, ``make grade-scan-in-fanout-selftest``
   * - G9
     - Dynamic power rises by 889/833 = 1.067 and the top opens SLVT, which adds leakage. The estimate is about 96 to 99 mW at TT against 90.86 mW, and IR drop about 1.65% against the top's share of 2.2% (estimate).
     - low
     - None needed by the estimate. The requirements set no power limit.
     - Sign-off's ``power`` and ``ir`` on both grade configurations
   * - G10
     - The top's release reach was 18.93 um against 20 um, and the tree's and repair's buffers now go in after the groups, in a denser top.
     - low
     - Groups are locked after detailed placement, so they don't move. Reach is measured again.
     - ``make grade-spare-reports``
   * - G11
     - SLVT is open at the top, and the tile's ECO may swap more cells to SLVT; the limit is 32% a level.
     - low
     - The synthesized shares are 22.2% (tile) and 10.2% (top).
     - ``make grade-level-targets``

10 Power and area recovery review
=================================

The recovery's plan (specification, section 16) was read against the
requirements by a reviewer who had no part in it, with release 1.3's hold
census, power breakdown and sign-off runs, the recovery's flow files and
the kit's Liberty. The reviewer ran no flow, so each case is worked
through the plan and release 1.3's data. The outcomes are in the run
record of the recovery's clean build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - L1
     - The SRAM clock gate maps to an ICGx1, and the recovery's first ``pre_cts.tcl`` left its output net to the macro unbuffered: into the 25 fF clock pin it takes about 130 ps with a 268 ps slew at SS. The trim only adds delay, so a late SRAM stays late, and a late SRAM holds back its column's shared delay line.
     - high
     - Confirmed on the first trial after the tree (67 ps and a 141 ps slew at FF into the coefficient SRAM). ``post_cts.tcl`` of the recovery now places the gate beside the macro's clock pin with a BUFx12 between them, feeds it a tree level higher than an ungated SRAM's buffer, leaves the SRAMs out of the column shift and reports every SRAM's arrival against its target (FLW-946). The next trial put both gated SRAMs within 1.4 ps of their target, with 27 ps of slew at SS, and took 359 trim buffers against 488.
     - FLW-946 lines of the top's clock tree stage; sign-off's ``clocks`` (clock slew) and hold at FF on ``lagoon_ddc_lp``; ``make lp-census``
   * - L2
     - Hold repair picks one cell for the whole run by delay over area, so every hold cell becomes an HB4xp67 (about 35 ps at FF, 69 to 131 ps at SS), which is weak on long nets, can break the tile views' input slew limits and is refused where setup is short.
     - high
     - Kept: repair checks setup before it places a cell and resizes one that breaks a slew limit, the global-route repair and the ECO still use BUFx2, and both trials after the tree met setup (top +2.3 ps, placement parasitics). The slew misses after the tree (the tiles' scan inputs) are release 1.3's own at that stage and are repaired later in both flows.
     - Sign-off's ``electrical`` and ``slack`` on both levels; the masters of the hold cells in the run record
   * - L3
     - The top's setup target (+0.2 ps) has no margin, and its worst path (``scan_in[1]`` into ``u_tile_0``) runs through tile hold cells that the recovery changes.
     - high
     - None in the plan: the own target is compared by ``make lp-targets`` and a miss stays a listed miss.
     - ``make lp-targets``; sign-off's ``slack`` on ``lagoon_ddc_lp``
   * - L4
     - The census sees only paths that carry a cell, so the tile's saving from the new stitch rests on an unmeasured figure (same-branch steps keep +9.7 ps without a cell, below the 12 ps margin).
     - medium
     - Measured on a trial: the tile after the tree took 418 hold cells, against 946 in release 1.3's flow at the same stage.
     - The tile's clock tree stage log (RSZ-0032); ``make lp-census``
   * - L5
     - With the gate, the macro sees no edge in a cycle without access, so the models' unknown read data after such a cycle never appears, and a unit that took read data a cycle late would pass the bench.
     - medium
     - No unit logic changes: release 1.3's units read each word in the cycle after the read, which release 1.3's bench shows on the ungated models, and CI keeps running that bench. Section 11's rule (read data valid only in the cycle after the read) stands for the recovery too.
     - CI's ``function_rec_stall`` bench on the ungated models; ``bench`` and ``equiv`` on ``lagoon_ddc_lp``
   * - L6
     - The fakeram Liberty charges the same clock-pin energy whether or not the macro is enabled, so the whole power saving comes from gating that model, and no script shows each fix's share.
     - medium
     - The recovery's power figures are marked as estimates resting on the typical-only SRAM view. ``make lp-power`` shows release 1.3's groups beside the recovery's, and fails when a gated SRAM's clock runs in more cycles than its chip enable.
     - ``make lp-power`` with ``LP_BEFORE_TOP``, and ``lp-power-selftest``
   * - L7
     - The top's hold margin is lowered and its ECO repairs to 8 ps on the views, which may be up to 5 ps optimistic at a tile crossing, so flat hold could fall below +6.7 ps.
     - medium
     - ``make lp-targets`` also holds flat hold at FF in both modes to +6.7 ps.
     - ``make grade-flat-timing`` and ``make lp-targets`` with ``GRADE=lp``
   * - L8
     - The first cut applied the 1.2 GHz grade's patch as a second RTL patch, against the rule that the recovery's RTL changes sit in its own patch. The stated cause pointed at the SRAM gates, whose enables do not involve ``rec_ready``.
     - medium
     - The record FIFO's hunks are now part of the recovery's own patch, and the reason names what the trial showed: the recovery's resynthesis gave ``rec_ready`` seven stages to the slot gates' enable (four in release 1.3's netlist) on release 1.3's +10.9 ps port margin.
     - ``make grade-source GRADE=lp``; ``bench``, ``coverage``, ``mutants``, ``equiv`` and ``gatesim`` on ``lagoon_ddc_lp``
   * - L9
     - The power breakdown took the SRAMs' fixed part as the run's figure less the listed groups, with no check, so an accounting error would disappear there.
     - medium-low
     - The remainder must equal the limits' ``power.macro_mw`` for every SRAM within 0.01 mW.
     - ``make lp-power-selftest`` (a limits file at 2.0 mW a macro must fail)
   * - L10
     - ``make lp-targets`` compared shift-mode setup with the func figure, and took 86.319 mW where the target states 86.3 mW.
     - low
     - Setup and hold targets are per mode, against the figures stated for each level before any result (L16), and the power limit is the stated 86.3 mW.
     - ``make lp-targets``, ``lp-targets-selftest``
   * - L11
     - The registers cloned after the stitch join the chain of their original, so the chains are equal only before cloning, and a nearest-neighbour chain can end far from its output pin.
     - low
     - None: the specification states no chain length, and the scan shift simulation gives each chain's length from the routed layout.
     - ``make grade-scan-tile GRADE=lp``; the run record's chain lengths
   * - L12
     - Scan shift forces both SRAM gates open, so a gate whose enable is stuck low is seen only by the functional bench.
     - low
     - Four hand mutants (each gate never open, each a cycle late) must fail the bench; the integration notes state that the gates are covered by functional test only.
     - ``make lp-mutants GRADE=lp`` (in CI)
   * - L13
     - The top's ECO split a 273 um scan-input net with a BUFx2 that took 131.2 ps at SS, because the resizer read wire load models for the nets it made (EST-0027), and sign-off missed setup by 69.4 ps on ``scan_in[9]`` to ``u_tile_4/scan_in[1]``.
     - high
     - The recovery's own ``eco.tcl`` repairs on global-route parasitics, bars BUFx2 and BUFx3 from slew and setup repair, and repairs hold with delay cells on global routes and again on the final extraction (FLW-941). On run 17's top the same path read -0.0 ps on an extraction after the ECO, against -68.8 ps without the global-route parasitics; on run 18's top, +1.2 ps at sign-off.
     - Sign-off's ``slack``, ``routing`` and ``lvs`` on ``lagoon_ddc_lp`` (run lagoon_ddc-18); the ECO's FLW-931, FLW-936 and FLW-941 lines
   * - L14
     - The stitch by branch walked each chain from its pin's position before the IO placer had placed it, so the chains started 75 and 90 um and ended 82 and 88 um from their pins: the view's setup at ``scan_in[1]`` rose by 41.6 ps and the views were optimistic at ``scan_out`` (L11).
     - high
     - Each chain starts at the flop nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, taken at the middle of the scan ports' share of the north edge. The tile's clock tree stage reports each end's distance (FLW-906).
     - FLW-906 lines of the tile's tree stage; flat timing with every view within 5 ps (``make grade-flat-timing GRADE=lp``); the tile's scan shift simulation
   * - L15
     - The tile's worst setup path lost 52 ps between the tree and sign-off on a BUFx10 with 97 sinks that timing-driven placement inserted, and the tree's balancing put three delay buffers above the ``u_gate_u3`` gate (45 to 50 ps of skew on the kernel paths), while every repair ran at a setup margin of 0 ps.
     - medium
     - Setup is repaired to 30 ps from the tree on, and the tile's ECO repairs to 30 ps setup and 11 ps hold. The balancing itself is left as the tree builder makes it.
     - Sign-off's ``slack`` on ``ddc_tile_lp`` and ``make lp-targets`` (run lagoon_ddc-18)
   * - L16
     - ``make lp-targets`` held shift-mode setup to release 1.3's own shift figures (+2,274.5 and +482.8 ps), stricter than the figures stated for the recovery, which give one setup and one hold figure a level for both modes.
     - low
     - Both modes are held to the stated figures (tile +27.7 and +9.9 ps, top +0.2 and +6.7 ps), and release 1.3's shift figures are printed beside them as information.
     - ``make lp-targets-selftest``, whose tile report with a shift setup of +20.0 ps must add exactly that miss
   * - L17
     - The top's IR drop rose from 1.55% (VSS) to 1.87% (VDD) without more power: five BUFx12 of the ``clock_spine_0`` and pixel clock roots share one rail stub between the ``gen_lane[4]`` line-buffer SRAM and the first strap, 54.2 uW against 28.2 uW on release 1.3's worst stub.
     - low
     - None, since the figure is within the 2.2% limit; the release notes give the spot and the cause.
     - Sign-off's ``ir`` on ``lagoon_ddc_lp``
   * - L18
     - The paths into the tiles' scan inputs were first seen at sign-off, although the tree stage already read them at -113.3 ps (run 17, placement parasitics).
     - low
     - ``make lp-pin-paths`` reports them after the top's tree and on global routes, as a step of ``make signoff-lp``. It times a built tree, so the placed top ahead of it is not read.
     - The ``lp-pin-paths`` step of run lagoon_ddc-18

11 Release 1.6 review
=====================

Three faults were found at the ports of ``lagoon_ddc`` on the sources
that release 1.3, the 1.2 GHz grade and release 1.5 share, by simulation
against the requirements, the specification and the interface
description. Each has a test in the repair's testbench patch
(``flow/repair/bench.patch``) that fails on those sources and passes on
the repaired ones (verification notes, section 2.5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - A 20-cycle sink stall with one record arriving per cycle left ``rec_valid`` low for 238 cycles with ``rec_ready`` high, and the FIFO then lost about one record in two for as long as records kept coming (793 of one swath). After one stall at 0.7 records per cycle, 318 to 378 records of six lines were lost. A read of the SRAM was made only in a cycle with no write.
     - high
     - The SRAM read takes priority whenever the queue has room, arriving records wait in a four-entry tail, and the tail moves into the queue once the SRAM is empty (specification, section 7.2). The stall at one record a cycle now loses 8 records, fewer than the 20 it held back, and the stall at 0.7 a cycle loses none. A sink slower than the arriving records now gets them at its own rate, and the FIFO refuses the rest rather than fill its SRAM.
     - ``backpressure`` (``short_stall``, ``sparse_stall`` and the S3 burst, each with the output-gap check)
   * - F2
     - A fabric reset in the data phase of a write let the slave launch it with the bus contents of the master in reset: the word held neither its old value nor the written one at all twelve reset times from 0.3 to 8 ns after the address phase.
     - high
     - A write takes ``hwdata`` at the first edge of its data phase and launches two ``hclk`` edges later, when the synchronized reset shows whether ``hresetn`` had fallen (specification, section 9.2). Writes take one wait state more.
     - ``reset_fabric`` (13 reset times from 0.30 to 7.98 ns, on a bank word and on ``NOISE``)
   * - F3
     - With ``rst_n`` released 400 compute cycles before ``hresetn``, a write in the first three ``hclk`` cycles after ``hresetn`` rose ended with ERROR, because the fabric reset held the flag's acknowledge low and the stale flag aborted the transfer.
     - high
     - The flag's acknowledge follows the flag in a fabric reset too (specification, section 9.3). The window after ``rst_n`` rises in which an access still ends with ERROR is stated in the interface description, section 4.4.
     - ``reset_compute`` (writes at the first, second and third ``hclk`` edge after ``hresetn`` rises: OKAY and performed)
