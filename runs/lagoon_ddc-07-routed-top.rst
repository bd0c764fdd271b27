.. ===========================================================================
.. lagoon_ddc-07-routed-top.rst : the top routed to GDS and signed off whole
.. ===========================================================================

=================================================
lagoon_ddc run 07: routed top and its whole run
=================================================

The top was made from its clock tree to GDS on the views of tile run 03
(``make top-eco``, eight threads, commit cd8f853 for the flow's settings),
with the route guard of run 06 in place. The new tile views changed only
the timing models, so the flow restarted at the clock tree.

Clock tree
==========

Trimming balanced the register tree to the tiles' clock pins plus their
insertion delay in three rounds:

.. code-block:: text

   [INFO FLW-0922] Trim round 1: target 638.7 ps, 131 of 135 branches short, 523 buffers added.
   [INFO FLW-0922] Trim round 3: target 638.7 ps, 0 of 135 branches short, 0 buffers added.
   [INFO FLW-0923] Trimmed the clock branches with 564 buffers.

``make top-clock-report TOP_CLOCK_STAGE=4_cts TOP_CLOCK_VARIANT=base``
(placement estimate) then gave:

========================================  ==============  ==============
Figure                                    WC              BC
========================================  ==============  ==============
mean arrival at the 5,430 registers       643.1 ps        387.7 ps
skew, registers                           79.0 ps         66.1 ps
worst port register, east / west end      +23.3 / +26.4   +31.5 / +32.5
tiles' pin plus insertion from the mean   -9.3 to +7.1    -3.2 to +8.9
SRAM clock pins from the mean             -49.9 to -28.5  -31.2 to -7.3
========================================  ==============  ==============

Global and detailed routing
===========================

Global routing ended with no overflow (394,168 um). Its repair left setup
at -11.1 ps on six clock-gate enables of the record FIFO and one hold
endpoint at -22.6 ps, ``rec_ready`` into ``u_rec_fifo.rec_valid``, whose
last gate it shares with a reset path of 14 ps setup slack:

.. code-block:: text

       final |  1 |  62 |  3 |  0 |  2 |  +0.0% |  -11.100 |  -1970.2 |  -35.8 |  6 | u_rec_fifo.gen_slot\[1\].u_gate_slot.gate/ENA
       final |       0 |       3 |            0 |    +0.2% | -22.647 | -22.647 | u_rec_fifo.rec_valid$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock of ``rec_valid`` comes from a trimmed leaf net that runs 80 um
from the trim buffer beside line buffer 3 (x = 262 um) to the record FIFO
(x = 343 um), with 24 sinks; its slew reached 90 ps at the fast corner in
the placement estimate, and its wire delay 30 ps.

Detailed routing took 2 h 3 min on eight threads (peak 15.2 GB) and
cleared its violations in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12672.
   [INFO DRT-0199]   Number of violations = 1750.
   [INFO DRT-0199]   Number of violations = 1049.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the routed top
==========================

The whole run on the routed top before its ECO (``signoff run
signoff/lagoon_ddc.toml -D variant=base -j 6``, at commit 587882a) passed
every layout check and failed on timing, slew and clocks; its figures
wrote the pending rows. A second whole run with ``--record``, on the same
database and the new pending list, gives the recorded row:

.. code-block:: text

   signoff run signoff/lagoon_ddc.toml -D variant=base -j 6 --record   (commit 7051d41)
   PASS  drc          3 of 3 items passed, 3770 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lagoon_ddc (not signed off): 24 passed; open: equiv, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 63 minutes on six cores, 47 of them in DRC (156 of
the die's 777 windows) and 37 in the mutant runs, side by side.

Figures of the whole run on the routed top (base variant):

==================================  ===================================
Figure                              Routed top (base)
==================================  ===================================
setup WNS, SS / TT / FF             -28.3 / +121.2 / +183.5 ps
hold WNS, SS / TT / FF              -2.8 / -2.0 / -25.3 ps
slew over the 320 ps limit, SS      45 pins, worst 729 ps
clock skew / latency, SS            98.3 ps / 602.8 ps
port registers from the mean        52.0 ps (limit 44.45), 9 of 253
clock slew, TT                      117.2 ps (limit 60), 99 of 5,535
IR drop VDD / VSS                   1.72% / 1.59% (limit 2.2%)
power, workload at TT               93.4 mW (SRAMs 79.2, clock 8.5)
DRC, LVS, routing                   pass (156 of 777 DRC windows)
cells placed / cell area            29,986 / 4,310 um2
utilization of the spine rows       77.2%
wire length / vias                  339,388 um / 314,019
==================================  ===================================

ECO
===

The ECO stage read the routed database with the flow's SPEF. Its first
attempt stopped on its own read_spef (scene names taken for objects), its
second had no slew repair and was stopped when sign-off reported the slew
misses, and its third stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rec_merge.gen_first\[2\].u_merge.gen_side\[1\].gen_slot\[1\].value\[25\]$_DFF_P_/SE does not have access point

Its repair itself met timing on the flow's extraction:

.. code-block:: text

   [INFO FLW-0931] Routed top: worst setup -28.3 ps, worst hold -33.7 ps, setup TNS -236.1 ps, 45 slew and 0 capacitance violations.
   [INFO FLW-0936] After repair_design: 5 slew and 0 capacitance violations.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
       final |       0 |      12 |            0 |    +0.0% |   3.113 |   0.000 | u_stream_feeder.pixel_line_start$_SDFF_PN0_/D
   [INFO FLW-0933] 0 hold endpoints below 2 ps after repair_timing.

A fifth attempt kept a free site on each side of the 94 new or resized
cells when they were legalized, and stopped on the same pin. The
database that the ECO had legalized (``6_0_eco_placed.odb``) holds that
flop and every cell within 0.6 um of it where the routed database has them,
with the same masters, so neither a new cell nor a removed wire hems the
pin in. The pin's own net, ``net4279``, keeps its wires through the ECO.
Both changes were taken out of ``eco.tcl`` again; unrouting that net is
the next attempt. Sign-off's configuration and ``make signoff`` read the
routed top's base variant until the ECO routes.

Clock report of the routed top
==============================

``make top-clock-report TOP_CLOCK_STAGE=6_final TOP_CLOCK_VARIANT=base``
(the routed database with its SPEF) reports 18 misses: the nine record
FIFO port registers at 49 to 52 ps from the mean, as sign-off finds them,
and tile 5, whose clock pin now arrives far later than the trimming
planned:

.. code-block:: text

   clk   WC    5430 registers  mean  602.8  min  575.1  max  673.5  skew   98.3 ps  window 44.5 ps
     u_tile_5   pin  466.8 + insertion  225.7 =  692.6 ps,  +89.8 from the mean
   clk   BC    5430 registers  mean  363.2  min  345.0  max  421.3  skew   76.3 ps  window 44.5 ps
     u_tile_5   pin  299.9 + insertion  137.9 =  437.8 ps,  +74.7 from the mean

The other seven tiles lie within -15.7 to +14.4 ps of the mean. Tile 5
was the tile whose clock detoured in run 06; the route guard kept global
routing off the tile rows, but its clock still arrives about 100 ps
after the other tiles' on the routed database. Sign-off's clocks check
counts only the top's own registers, so this shows in the project's
clock report and in flat timing, not in the top's own slack.

Not checked in this run: the ECO's routed database and its sign-off; the
route of tile 5's clock net on the routed database; a second ECO round
on the clock leaves.
