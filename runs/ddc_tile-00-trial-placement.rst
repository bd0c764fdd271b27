.. ===========================================================================
.. ddc_tile-00-trial-placement.rst : first placement of the full tile
.. ===========================================================================

=====================================
ddc_tile run 00: trial placement
=====================================

The full tile RTL (``TAPS`` = 9) was synthesized for the slow corner with
LVT, RVT and SLVT cells, an empty adder map and ``-noabc``, then placed on
a floorplan derived from that synthesis (``make tile-ci tile-place
tile-report``, commit 4336b1b).

Synthesis gave 22,090 cells in 2,827 um2, within 1% of the planned 22,000,
so ``TAPS`` stays at 9. A first placement of an earlier RTL closed at
+18.1 ps with F1 worst. F1 then took its partial products already negated
from Booth rows and the detector's compare was rearranged, which raised
the worst stage, still F1, to +98.9 ps, with K close behind.

The table below gives the worst setup slack of each coefficient-loop stage
from placed timing (ideal clocks), from ``tile_report.rpt``.

=====  =========  ===========
Stage  Registers  Slack (ps)
=====  =========  ===========
K      288        108.7
F1     247        98.9
F2     48         205.8
F3     12         140.7
U1     112        377.0
U2     253        268.1
U3     144        263.4
=====  =========  ===========

Cloning from placed timing copied 46 registers (all six quantized-error
bits and 40 window-operand bits, 750 sinks, 81 copies), which raised their
worst sink slack by 35 ps on average. Two registers came out slightly
worse (``operand_tap[66]`` 216.9 to 201.8 ps, ``operand_tap[82]`` 175.8 to
175.2 ps). SLVT is 16.3% of the cells.

Not checked in this run: hold, clock tree, routing and parasitics.
