.. ===========================================================================
.. ddc_tile-01-first-route.rst : first tile run from synthesis to GDS
.. ===========================================================================

=====================================
ddc_tile run 01: first route
=====================================

The tile ran from synthesis to GDS on eight threads (``make tile-final
tile-eco tile-abstract tile-signoff``), with an LVT BUFx12 clock tree,
repair after the tree with the SDC read again, and a hold margin of 20 ps
at the tree and at global routing. The flow reran from synthesis because
no stage had a hash of its inputs yet.

Setup met at every stage. Hold repair after the tree took most of the
stage's work:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1797 endpoints with hold violations.
           0 |  0 |    0 |  0 |  +0.0% | -39.275 | -2444.240 | u_coef_link.load_data[4]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2146 hold buffers.

The real misses were on the input ports, whose minimum input delay of 0
counts from the mean clock arrival, and on scan paths between branches of
the tree. They closed after about 250 buffers. The other 1,900 only raised
slack from zero to the 20 ps margin, and took the utilization from 56.4%
to 61.0%.

Global routing had no overflow, with M2 at 53% and the fullest tile at
100%. Detailed routing went from 9,352 violations after its first
iteration to none after nine, in 62 of the run's 80 minutes.

The extracted timing showed 33 pins over the slew limit, which the
global-route estimate had not shown. All were SE pins on one branch of the
scan enable tree, where a BUFx24 drove 89 pins. The ECO added one buffer
there with ``repair_design`` and rerouted, but its detailed routing found
258 violations in its first pass and took 33 minutes to clear them.

Sign-off passed 26 checks. Only ``record`` failed, because runs/signoff.csv
held no row for the tile (run 02 records it). Run 03 lowers the hold
margin to 12 ps and repairs slew at global routing with a 20% margin, so
that the ECO should find nothing.

The figures of each stage are listed below, setup at WC and hold at BC in
ps. The routed columns are timed on the extracted SPEF, the tree on its
placement, and the placement on ideal clocks.

==================  ======  ===========  ============  ===========  ===========
Figure              Placed  Tree         Global route  Routed       After ECO
==================  ======  ===========  ============  ===========  ===========
setup WNS           +98.9   +51.0        +24.8         +28.1        +28.9
setup TNS           0       0            0             0            0
hold WNS            -0.3    +19.6        +19.8         +16.0        +16.0
slew violations     0       0            0             33           0
overflow            n/a     n/a          0             n/a          n/a
router violations   n/a     n/a          n/a           0            0
cell area (um2)     2,951   3,192        3,197         3,197        3,198
utilization         56.4%   61.0%        61.1%         61.1%        61.1%
skew, WC / BC       n/a     35.3 / 23.2  32.9 / 23.9   35.2 / 23.4  35.2 / 23.4
insertion, WC / BC  n/a     229 / 134    237 / 140     222 / 132    222 / 132
==================  ======  ===========  ============  ===========  ===========

The worst setup slack of each coefficient-loop stage after the ECO is
given below.

=====  ===========
Stage  Slack (ps)
=====  ===========
K      +69.2
F1     +28.9
F2     +162.0
F3     +162.3
U1     +310.9
U2     +217.1
U3     +216.8
=====  ===========

Not checked in this run: the top's flat timing with these views.
