.. ===========================================================================
.. ddc_tile-02-eco-signoff.rst : tile repaired by ECO and signed off
.. ===========================================================================

=====================================================
ddc_tile run 02: ECO and the whole sign-off
=====================================================

The routed tile of run 01 (``make tile-eco``, commit 24b9e82) went
through a whole ``signoff run``, first on the routed database and then on
the ECO's.

Global routing cleared its overflow in extra iterations and ended at 0,
with 162,337 um of wire. Repair on the global routes left the clock at
+24.8 ps. Detailed routing converged in five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1775.
   [INFO DRT-0199]   Number of violations = 1482.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run on that database failed one check, for slew on
the scan enable's high-fanout net:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/FF: 33 pins over; worst u_lms.update_delta[124]$_DFF_P_/SE 0.3402 ns (at most 0.32)

The ECO stage (``eco.tcl``) on the routed database buffered those nets,
rerouted them and routed the patch to zero violations:

.. code-block:: text

   [INFO FLW-0920] before  setup    28.1 ps, hold    16.0 ps, slew 33, capacitance 0
   [INFO FLW-0920] after   setup    28.1 ps, hold    16.0 ps, slew 0, capacitance 0

The whole run on the ECO's database passed every check but ``record``,
which needs a first row in ``runs/signoff.csv``. A second whole run with
``--record`` wrote that row and ended:

.. code-block:: text

   SIGNOFF PASS ddc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The table below gives its figures.

=================================  ==================  =================
Figure                             Routed, before ECO  After ECO
=================================  ==================  =================
setup slack, func, SS              +28.1 ps            +28.9 ps
hold slack, FF, both modes         +16.0 ps            +16.0 ps
setup slack, shift, SS             not recorded        +2,273 ps
slew violations (sign-off)         33 pins at FF       0
router violations                  0                   0
clock skew, latency at SS          not recorded        35.2 ps, 222 ps
IR drop (limit 0.8%)               passed              0.21%
power (workload)                   not recorded        2.20 mW
cells, cell area                   not recorded        23,758, 3,198 um2
utilization                        not recorded        61.6%
=================================  ==================  =================

The worst setup slack of each coefficient-loop stage from routed timing
with SPEF (``tile_report_eco_6_final.rpt``) is given below. No stage
leans on another.

=====  =========  ===========
Stage  Registers  Slack (ps)
=====  =========  ===========
K      288        69.2
F1     343        28.9
F2     50         162.0
F3     12         162.3
U1     113        310.9
U2     253        217.1
U3     144        216.8
=====  =========  ===========

The cloning record from routed timing is in the same report: the six
quantized-error registers and forty window-operand registers each keep
two to five copies, with worst sink slack from 160 to 321 ps.

DRC passed on 36 of the die's 63 windows, with 11,702 markers in 13 rules
that stock blocks break too, which sign-off does not judge. Not run here:
the top-level flat timing with this tile's netlist and SPEF.
