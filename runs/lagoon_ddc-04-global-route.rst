.. ===========================================================================
.. lagoon_ddc-04-global-route.rst : first global route of the top
.. ===========================================================================

=====================================
lagoon_ddc run 04: global route
=====================================

The clock tree database of run 03 was routed globally and then in
detail, on four threads, still with the placed tile's views of zero
insertion delay. Detailed routing was stopped in its first iteration when
the routed tile's views arrived, so the run tested global routing and its
repair only.

Global routing first overflowed in eleven gcells of one or two tracks,
all in the spine around x = 155 to 173 um, where the coefficient
controller's load and write-back buses leave the spine for the tiles. It
cleared them in 20 extra iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 20/30
   Total          3831139        589851           15.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 394696 um

M7, the top's own layer above the tiles, carries 1% of the demand, and
M2 to M6 between 12 and 22%. The overflow was local to the spine's
centre, not a shortage of tracks.

Repair on the global routes found 173 setup and 804 hold endpoints and
closed both, with 871 more hold buffers. The hold misses came from the
routed clock wires, which the placement estimate of the tree stage did
not see, and from the two tiles that trimming had left 50 and 66 ps late
(now fixed, run 03). Repair took 25 of the stage's 46 minutes, and pin
access another 9.

======================  ======================
Figure                  After global routing
======================  ======================
overflow                0 (11 gcells before)
wire length             394,696 um
setup WNS at WC         -2.6 ps (estimate)
hold WNS                +15.0 ps (margin)
hold buffers added      871
stage time              46 min on 4 threads
======================  ======================

Not checked in this run: detailed routing, DRC, extraction and the final
report.
