.. ===========================================================================
.. lagoon_ddc-00-trial-placement.rst : first placement of the top level
.. ===========================================================================

=====================================
lagoon_ddc run 00: trial placement
=====================================

The top level was synthesized with the tiles and SRAMs as black boxes and
placed on the spine floorplan with the placed tile's abstract (``make
top-synth top-place top-report``, commit dc3672d).

Synthesis first merged the eight line-buffer units' identical control
registers into one flop, which then drove all eight tiles across the
spine. Keeping each unit as its own module during synthesis
(``synth_keep.tcl``) restored one copy per lane.

Placed timing at SS read a worst setup slack of -105.6 ps and TNS of
-1,594 ps, all on 28 endpoints of one path:

.. code-block:: text

   rec_ready (445 ps input budget) -> record_sent -> REC_COUNT + 1 -> REC_COUNT

``REC_COUNT`` now counts a registered copy of the transfer (commit
de16d2a), which takes the late ``rec_ready`` off the 32-bit increment.
The next worst path, the column control from the sequencer to a line
buffer unit, read -1.5 ps before repair.

The table below gives the worst placed setup slack by interface.

===========================================  ==============
Paths                                        Slack (ps)
===========================================  ==============
pixel pins to input register                 228
input register to line buffer units 0 to 7   24 to 169
line buffer unit k to tile k                 254 to 356
tile to M1                                   743 to 886
M1 to M2, M2 to M3, M3 to FIFO               208 to 335
FIFO to ``rec_*`` pins                       146
``rec_ready`` to FIFO                        46
===========================================  ==============

The crossing check on this database failed because the fabric reset
synchronizer's first stage also fed the AHB transfer flag. The flag now
has no reset and ends with the bus's ``hready`` (commit de16d2a).

Not checked in this run: hold with a built tree, routing, power and drop.
