.. ===========================================================================
.. ddc_tile-03-hold-margin.rst : tile made again with a 12 ps hold margin
.. ===========================================================================

=====================================
ddc_tile run 03: hold margin of 12 ps
=====================================

The tile was made again to GDS (``make tile-eco tile-abstract
tile-signoff``) with a hold margin of 12 ps in place of 20 ps at the tree
and at global routing, and with slew and capacitance margins of 20% for
repair at global routing. Moving the hold margin from the timing section
of config.mk to the clock tree section restarted the flow at the
floorplan. The floorplan and global placement came out with the same
checksums as in run 01.

Hold repair after the tree needed less than half the buffers of run 01:

.. code-block:: text

   [INFO RSZ-0046] Found 689 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 946 hold buffers.

Global routing had no overflow. Its repair found the slew that run 01 met
only after extraction, and a few hold endpoints:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 37 hold buffers.

Detailed routing cleared 8,946 violations in five iterations. Extracted
timing then read hold at +2.3 ps, 9.7 ps below the global-route estimate,
on the scan path from ``scan_in[0]`` to the first flop of chain 0. That is
below the ECO's margin of 6 ps, so the ECO added one hold buffer at the
port:

.. code-block:: text

   [INFO FLW-0920] before  setup    28.8 ps, hold     2.3 ps, slew 0, capacitance 0
       final |  0 |  1 |  0 |  +0.0% |   9.908 |   0.000 | u_lms.u2_rows[122]$_DFF_P_/SI
   [INFO FLW-0920] after   setup    28.8 ps, hold     9.9 ps, slew 0, capacitance 0

The ECO's detailed routing held 196 M1 and M2 spacing violations for
three iterations before it cleared them, and took 37 minutes for one
buffer. Its count of rerouted nets read 0, although the buffer moved a pin
to a new net. The router passes over every net in its first iteration,
and sign-off's routing and LVS checks found no open or short, but the
count is not to be trusted.

A whole ``signoff run signoff/ddc_tile.toml -j 6 --record`` at commit
cd8f853 passed, and wrote this run's figures to runs/signoff.csv in place
of run 02's:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 195 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  drc          3 of 3 items passed, 872 s
   SIGNOFF PASS ddc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off's figures: setup +27.6 ps (func, SS), hold +9.9 ps (func and
shift, FF), IR drop 0.21% on VSS and 0.18% on VDD, workload power
2.18 mW at TT, clock skew 33.8 ps, insertion delay 222.8 ps at SS (132.1
ps at FF), clock slew 35.7 ps, 0 router violations and 0 DRC markers
beyond the stock block's.

The two runs compare as below.

=====================================  ====================  ====================
Figure                                 Run 01                Run 03
=====================================  ====================  ====================
hold margin, tree and global route     20 ps                 12 ps
hold buffers: tree, global route, ECO  2,146, 76, 0          946, 37, 1
cells                                  23,758                22,524
cell area                              3,198 um2             3,108 um2
utilization                            61.1%                 59.4%
hold WNS at FF: global route, routed   +19.8, +16.0 ps       +12.0, +2.3 ps
slew violations, routed                33                    0
setup WNS at SS, final                 +28.9 ps              +27.6 ps
hold WNS at FF, final                  +16.0 ps              +9.9 ps
power (workload)                       2.20 mW               2.18 mW
detailed route                         62 min, 9 iterations  62 min, 5 iterations
ECO detailed route                     33 min                37 min
=====================================  ====================  ====================

The figures of each stage are listed below, setup at WC and hold at BC in
ps, timed as in run 01.

==================  ======  ===========  ============  ===========  ===========
Figure              Placed  Tree         Global route  Routed       After ECO
==================  ======  ===========  ============  ===========  ===========
setup WNS           +98.9   +53.5        +25.1         +28.8        +27.6
setup TNS           0       0            0             0            0
hold WNS            -0.3    +11.6        +12.0         +2.3         +9.9
slew violations     0       0            0             0            0
overflow            n/a     n/a          0             n/a          n/a
router violations   n/a     n/a          n/a           0            0
cell area (um2)     2,951   3,104        3,108         3,108        3,108
utilization         56.4%   59.3%        59.4%         59.4%        59.4%
skew, WC / BC       n/a     35.3 / 23.2  32.6 / 24.5   34.1 / 24.0  33.8 / 23.1
insertion, WC / BC  n/a     229 / 134    237 / 139     223 / 132    223 / 132
==================  ======  ===========  ============  ===========  ===========

The worst setup slack of each coefficient-loop stage after the ECO is
given below. F1, the first compressor levels of the coefficient-pixel
products, stays the closest to the clock at both runs.

=====  =========  ==========  ============================================================
Stage  Registers  Slack (ps)  Worst endpoint
=====  =========  ==========  ============================================================
K      288        +68.2       u_kernel.gen_set[1].gen_beat[2].gen_slot[2].gen_tap.value[3]
F1     343        +27.6       u_filter.f1_rows[384]
F2     50         +147.3      u_filter.f2_rows[15]
F3     12         +165.2      u_filter.residual[0]
U1     113        +309.3      u_lms.u1_error[0] (copy 2)
U2     253        +217.4      u_lms.u2_rows[11]
U3     144        +217.5      u_lms.update_delta[111]
=====  =========  ==========  ============================================================

Cloning from placed timing holds in routed timing. All 46 cloned
registers are found with all their copies, and their worst output slack
lies between 110.6 and 313.5 ps (``tile_report_eco_6_final.rpt``).

Not checked in this run: the top's flat timing with this tile's netlist
and SPEF.

F1 and F2 boundary
==================

F1 holds +27.6 ps while F2 and F3 hold +147.3 and +165.2 ps, so moving one
compressor level from F1 into F2 could narrow the spread. The tile was not
rebuilt after this run, and the boundary stays. The stage table of
``make tile-analysis`` (``doc/tile_timing.rst``) shows why a level would
gain less than the spread suggests: F1's worst path starts at the window's
kernel-set select ``u_window.operand_set``, not in the compressor tree,
and 13.8 ps of its loss is clock skew less reconvergence credit. The move
is to be judged at placement if the tile is made again.
