.. ===========================================================================
.. lagoon_ddc-08-clock-trunk.rst : the top rebuilt with its own clock trunk
.. ===========================================================================

=================================================
lagoon_ddc run 08: clock trunk and second route
=================================================

The top was made again from synthesis (eight threads, tile views of run
ddc_tile-03) with four changes: the record merge forms its tile bits where
they vary (commit 78da2cd), each compute chain enters its tile first, the
repair in placement and after global routing keeps a 20% slew and
capacitance margin, and the clock tree below the ``clk`` pin is laid by
``clock_trunk.tcl`` (commit e45037d).

Clock trunk
===========

The stock tree of run 07 balanced the spine registers against the tiles'
macro tree, whose pins came out near 420 ps at SS, so every register was
trimmed to about 640 ps. The tiles face the spine in column pairs at x =
56.5, 147.4, 238.3 and 329.3 um, so the trunk runs from the west pin along
the spine to its middle and splits twice, with a BUFx12 at most 100 um
apart and clear of the SRAMs. Each column node drives its two tile pins
and, through one delay-line buffer, the column's spine root, below which
the tree builder makes the register and gated trees (``-clk_nets``, so the
trunk is not buffered again). Branches are then trimmed as before.

A first trial on the placed top of run 07 with a buffer every 60 um, a tap
buffer at each tile pin and seven delay-line buffers set the target at
657 ps: each trunk stage cost about 40 ps, and the spine trees' latest
branch (the stream feeder's gated tree of 160 pixel registers) lay 211 ps
below its root, so the delay line was far too long. The committed trunk
has a buffer every 100 um, no tap buffers and one delay-line buffer:

.. code-block:: text

   [INFO FLW-0942] Clock trunk of 13 buffers, delay lines for an insertion of 225.73714 ps.
   [INFO FLW-0944] Column round 1: target 494.1 ps, column 1 may move 16.9 ps, 0 buffers.
   [INFO FLW-0922] Trim round 1: target 494.1 ps, 146 of 155 branches short, 281 buffers added.
   [INFO FLW-0923] Trimmed the clock branches with 334 buffers.

``make top-clock-report TOP_CLOCK_STAGE=4_cts`` (placement estimate) gives:

========================================  ==================  ==================
Figure                                    run 07              run 08
========================================  ==================  ==================
trunk to the farthest tile pin, WC        about 424 ps        268.4 ps
mean arrival at 5,430 registers, WC       643.1 ps            499.9 ps
mean arrival, BC                          387.7 ps            308.1 ps
skew, registers, WC / BC                  79.0 / 66.1 ps      36.4 / 28.7 ps
worst port register, east / west, WC      +23.3 / +26.4 ps    +12.4 / +21.9 ps
worst port register, east / west, BC      +31.5 / +32.5 ps    +11.6 / +16.9 ps
tiles' pin plus insertion from the mean   -9.3 to +7.1 ps     -11.8 to -5.8 ps
SRAM clock pins from the mean, WC         -49.9 to -28.5 ps   -50.0 to -30.6 ps
trim buffers                              564                 334
hold buffers after the tree               not recorded        3,173
========================================  ==================  ==================

At BC the trimmed branches run relatively faster than the deep gated
trees, so the stream feeder's pixel registers sit 16.9 ps after the mean
there and the port budgets' reference pin 7.6 ps before it. The hold
repair after the tree therefore put delay on the pixel input paths (up to
eight BUFx2 on ``pix_ref[78]``); within the 44.45 ps window the tree alone
cannot give those inputs hold.

Global routing
==============

Global routing ended with no overflow (369,327 um, 19.1% of the resources)
and its repair met setup with 230 more hold buffers:

.. code-block:: text

       final |  1 |  8 |  0 |  0 |  0 |  -0.0% |  0.276 |  -1960.1 |  0.0 |  0 | u_rec_merge.gen_first\[0\].u_merge.u_gate_out.gate/ENA
       final |       0 |     230 |            0 |    +0.0% |  15.004 |   0.000 | u_rec_merge.gen_first[2].u_merge.gen_side[1].gen_slot[0].value[45]$_DFF_P_/D

With the TT libraries on the same database (placement estimate), the
worst clock pins were the stream feeder's pixel registers, at up to
61.2 ps against the clocks check's 60 ps: their leaf buffers stand up to
68 um away, across the line buffer SRAMs, because legalisation found no
row beside the cluster. The ECO stage now moves such buffers to the centre
of their flops.

Detailed routing and finishing
==============================

Detailed routing took 1 h 51 min on eight threads (peak 14.2 GB) and
cleared its violations in seven iterations, against 2 h 3 min and eight
iterations in run 07:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11744.
   [INFO DRT-0199]   Number of violations = 1446.
   [INFO DRT-0199]   Number of violations = 1081.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.

``make top-clock-report`` on the routed top (base variant, final SPEF)
gives:

========================================  ==================  ==================
Figure                                    WC                  BC
========================================  ==================  ==================
mean arrival at 5,430 registers           493.0 ps            308.5 ps
skew, registers                           40.1 ps             44.0 ps
worst port register, east end             +16.7 ps            +22.0 ps
worst port register, west end             -19.0 ps            -13.8 ps
tiles' pin plus insertion from the mean   -14.1 to -3.4 ps    -5.4 to +3.6 ps
SRAM clock pins from the mean             -60.1 to -28.5 ps   -37.2 to -11.8 ps
========================================  ==================  ==================

Every port register and tile lies inside the 44.45 ps window at both
corners. The scan shift simulation (``scripts/scan_sim.py lagoon_ddc``)
passes all 17 chains of the routed top: each compute chain now holds its
tile chain of 1,140 or 1,187 flops first, then 339 or 340 spine flops.

Sign-off of the routed top before its ECO
=========================================

A run of the timing checks alone (``--only equiv,rtl,slack,electrical,clocks``)
passed ``equiv`` and ``rtl`` whole, so the two 'tool:' rows on the tiles'
scan inputs and the clocks row were removed, and ``clocks`` passed: the
trunk closes clock slew at TT (39.5 ps, limit 60), port skew (22.0 ps,
limit 44.45) and hold at every corner. The whole run with ``--record``
on the base variant followed:

.. code-block:: text

   signoff run signoff/lagoon_ddc.toml -D variant=base -j 6 --record   (database of the flow at commit e45037d)
   OPEN  electrical   11 of 13 items passed, 386 s
   OPEN  slack        35 of 36 items passed, 389 s
   PASS  clocks       ...
   PASS  drc          3 of 3 items passed, 3035 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ddc_tile: build/signoff/ddc_tile/report.json says PASS, but changed since: rtl/top/merge_stage.sv, rtl/top/rec_merge.sv
   SIGNOFF FAIL lagoon_ddc (not signed off): 26 passed; failed: levels; open: slack, electrical

The levels check reads the tile's own sign-off run, which reads the whole
RTL list, so the record merge change made it stale. The tile was signed
off again on the same database (see below).

========================================  ==================  ==================
Figure (sign-off)                         run 07 (base)       run 08 (base)
========================================  ==================  ==================
setup WNS, SS / TT / FF                   -28.3 / +121.2 /    -27.8 / +134.2 /
                                          +183.5 ps           +200.6 ps
setup endpoints missing, SS               28 (TNS -236.1)     5 (TNS -82.4)
hold WNS, SS / TT / FF                    -2.8 / -2.0 /       +35.6 / +19.0 /
                                          -25.3 ps            +7.2 ps
slew over the 320 ps limit, SS            45 pins, 729 ps     1 pin, 323.6 ps
clock skew / latency, SS                  98.3 / 602.8 ps     44.0 / 493.0 ps
port registers from the mean              52.0 ps, 9 of 253   22.0 ps
clock slew, TT (limit 60 ps)              117.2 ps, 99 pins   39.5 ps
IR drop VDD                               1.72%               1.64%
power, workload at TT                     93.4 mW             90.8 mW
cells placed / cell area                  29,986 / 4,310 um2  25,905 / 3,967 um2
utilization                               77.2%               76.7%
wire length / vias                        339,388 / 314,019   319,064 / 283,351
synthesis                                 20,180 cells        20,252 cells
========================================  ==================  ==================

The tile, signed off again
==========================

The tile's database is that of run ddc_tile-03. Its whole run was made
again because its configuration reads the whole RTL list, and gave the
same verdict (``signoff run signoff/ddc_tile.toml -j 6 --record``):

.. code-block:: text

   SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

after which ``--only levels`` on the top passes (1 of 1 items).

Project scripts
===============

The scan shift simulation passes all 17 chains, the four-state reset
simulation passes (36 control outputs known over 391 samples), and the
level targets pass (SLVT 15.6% in the tile, 0% in the top). Flat timing
with both levels' sign-off SPEF, every loaded driver annotated, fails:

.. code-block:: text

   mode   corner   flat setup    flat hold    top setup     top hold
   func   SS            -28.5         31.4        -27.8         35.6
   func   FF            163.2          7.2        200.3          7.2
   func   SS     setup  into    u_tile_0/scan_in[1]                   -14.5       58.6    +73.1
   func   SS     setup  out of  u_tile_3/det_valid                     -6.2        9.7    +15.9
   func   FF     hold   into    u_tile_3/scan_in[0]                    10.1       24.9    +14.8

The worst flat path is the top's own record merge miss, within 0.7 ps of
the top alone. The worst tile crossing is now the scan input of tile 0:
with the tile chain first, ``scan_in[1]`` runs from its east-edge port
across the die straight into the tile, and the tile's view, written at an
ideal input slew and without derates, reads it 73.1 ps too well. The view
trial of run lagoon_ddc-07's record (90 ps input slew, derated margins,
0.9 ps from flat at ``u_tile_7``) is the fix; it changes the top's
clock-tree inputs and waits for the next build of the top.

ECO
===

The ECO stage read the routed database with its final SPEF and matched
sign-off's figures:

.. code-block:: text

   [INFO FLW-0931] Routed top: worst setup -27.8 ps, worst hold 7.2 ps, setup TNS -84.5 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0936] After repair_design: 0 slew and 0 capacitance violations.
       final |  0 |  4 |  0 |  0 |  0 |  +0.0% |  0.313 | ... | u_rec_fifo.rec_data\[23\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0930] ECO changed 6 cells net, rerouting 39 nets.
   [ERROR DRT-1231] Pin u_rec_merge.gen_second\[1\].u_merge.gen_side\[1\].gen_slot\[1\].value\[0\]$_DFF_P_/SE does not have access point
   [INFO FLW-0939] Attempt 1 of detailed_route stopped with DRT-1231; unrouted 1 nets of its pins (net4363) and routing again.

The same stop came on run 07's database (``net4279``, the SE pin of
another record merge flop); there the second attempt also routed past it,
through three iterations (3,657, 1,861 and 1,828 violations) before it
was stopped to free the cores. In both cases the pin is on a
``scan_en`` net that the ECO did not touch.

The second attempt got past that pin and through two iterations (1,150
and 817 violations, about 20 minutes each), then stopped on another
untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[3\].u_lb_unit/current_word\[55\]$_DFF_P_/SI does not have access point
   [INFO FLW-0939] Attempt 2 of detailed_route stopped with DRT-1231; unrouted 1 nets of its pins (gen_lane\[3\].u_lb_unit/_075_) and routing again.

A third attempt was stopped unfinished: unrouting one net at a time moves
the stop to another scan pin and costs a whole pass each time. This was
the third approach to DRT-1231, after unrouting every net within 2 um of
a changed cell and keeping a free site beside each moved cell (run 07).

The repair itself needed no new cell. Its setup fix was four threshold
voltage swaps, and ASAP7's RVT and LVT cells share their layout, so the
ECO stage now first swaps every RVT cell on a path below the setup margin,
and every RVT driver of a pin over the slew limit, to its LVT twin, and
keeps the routing when that meets every margin:

.. code-block:: text

   [INFO FLW-0931] Routed top: worst setup -27.8 ps, worst hold 7.2 ps, setup TNS -84.5 ps, 1 slew and 0 capacitance violations.
   [INFO FLW-0948] After 26 swaps to LVT: worst setup 9.7 ps, worst hold 7.2 ps, 0 slew and 0 capacitance violations.
   [INFO FLW-0949] The swaps meet every margin, so the routing is kept as it is.

The ECO variant then went through the final report and the GDS merge
(``make top-eco``, 3 minutes), with no detailed routing pass, so DRT-1231
does not arise. A miss that needs new cells would still take the routing
pass and its retries.

The whole run of the ECO variant with ``--record`` signs the top off:

.. code-block:: text

   signoff run signoff/lagoon_ddc.toml -D variant=eco -j 14 --record   (commit 2c03bd5)
   PASS  slack        ...
   PASS  electrical   ...
   PASS  clocks       ...
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lagoon_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================  ==================  ==================
Figure (sign-off)                         run 08, base        run 08, ECO
========================================  ==================  ==================
setup WNS, SS / TT / FF                   -27.8 / +134.2 /    +9.7 / +141.6 /
                                          +200.6 ps           +205.1 ps
hold WNS, SS / TT / FF                    +35.6 / +19.0 /     +35.6 / +19.0 /
                                          +7.2 ps             +7.2 ps
slew over the 320 ps limit, SS            1 pin, 323.6 ps     none
clock skew / latency, SS                  44.0 / 493.0 ps     44.0 / 493.0 ps
port registers from the mean              22.0 ps             22.0 ps
clock slew, TT                            39.5 ps             39.5 ps
IR drop VDD                               1.64%               1.64%
power, workload at TT                     90.8 mW             90.8 mW
========================================  ==================  ==================

On the ECO variant the scan shift simulation passes all 17 chains, the
level targets pass, the clock report puts every port register inside its
window, and flat timing misses only at the tile crossing above:

.. code-block:: text

   mode   corner   flat setup    flat hold    top setup     top hold
   func   SS            -14.5         31.4          9.7         35.6
   func   FF            163.2          7.2        204.8          7.2

Not checked in this run
=======================

* The hold buffers that the repair after the tree put on the pixel input
  paths stay, although on the routed top the stream feeder's registers
  lie 13.8 to 19.0 ps before the mean arrival; hold at those port
  registers is therefore not shown to come from the tree alone.
* The tile's views were not written again with input slew and derates, so
  the crossing figures above stand.
* ``make signoff`` was not run end to end from a clean checkout.
