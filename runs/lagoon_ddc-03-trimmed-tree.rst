.. ===========================================================================
.. lagoon_ddc-03-trimmed-tree.rst : trimmed clock tree and post-tree repair
.. ===========================================================================

=================================================
lagoon_ddc run 03: trimmed clock tree
=================================================

The tree stage of run 02 with the branch trimming of ``post_cts.tcl``, on
the placed tile's views with zero insertion delay, and the SDC read again
after trimming. The flow gives ``scan_en`` four cycles of ``clk`` and
drops its branch to the fabric flops: both sign-off modes hold it by case
analysis, its tree takes about a period, and its reference is the mean
arrival of ``clk``, which the ``clk`` to ``hclk`` bound does not take out.

.. code-block:: text

   [INFO FLW-0922] Trim round 1: target 529.4 ps, 125 of 136 branches short, 393 buffers added.
   [INFO FLW-0922] Trim round 2: target 529.4 ps, 33 of 136 branches short, 49 buffers added.
   [INFO FLW-0922] Trim round 3: target 529.4 ps, 2 of 136 branches short, 2 buffers added.
   [INFO FLW-0922] Trim round 4: target 529.4 ps, 0 of 136 branches short, 0 buffers added.
   [INFO RSZ-0094] Found 36 endpoints with setup violations.
   [INFO RSZ-0046] Found 4614 endpoints with hold violations.

``make top-clock-report`` on ``4_cts`` gave:

.. code-block:: text

   clk   WC    5430 registers  mean  534.3  min  516.2  max  561.8  skew   45.6 ps  window 44.5 ps
     east end, worst port register    +27.5 ps  u_rec_fifo.queue_write[1]$_SDFFE_PN0P_
     west end, worst port register    +12.6 ps  u_stream_feeder.pixel_ref[77]$_DFF_P_
   clk   BC    5430 registers  mean  321.6  min  306.0  max  361.0  skew   55.0 ps  window 44.5 ps
   hclk  WC     105 registers  mean  139.5  min  137.7  max  141.7  skew    4.0 ps  window 200.0 ps

Every port register lay within the 44.5 ps window at both corners. Two
tiles (5 and 7) ended 50 and 66 ps late: the first buffer ahead of a
tile's 106 fF clock pin unloads its driver, gained only 4.5 ps a buffer,
and the next round took that as its step. The step is now a fixed 21 ps,
the measured delay of one BUFx12 in a chain, and the next round makes up
for a first buffer that gains less.

4,614 endpoints missed hold at the 15 ps margin, and repair closed them
all with 7,585 buffers (553 um2). Of the endpoints below 15 ps, 1,348
were scan inputs, 197 data inputs, about 300 SRAM inputs and 30 tile
pins. A scan path goes from QN straight to the next flop's SI and crosses
between clock branches wherever the chain does. With 530 ps of latency,
the 5% derates leave 30 to 50 ps between two branches that part near the
root. The chains are now stitched one gated branch at a time (a step to
another clock gate counts 60 um more in ``scan_stitch.tcl``), which takes
effect from run 05.

The table below compares the failed stock tree with this run.

=======================  =============  =================
Figure                   Run 02         Run 03
=======================  =============  =================
stage reached            CTS, failed    CTS
setup WNS at WC          -33 ps         -2.0 ps
setup TNS                -1,984 ps      -3.7 ps
hold WNS at BC           -129 ps        +11.8 ps
hold buffers             4,993          7,585
clock cells              not built      1,736, 329 um2
logic cells              not built      21,604, 3,462 um2
=======================  =============  =================

Not checked in this run: routing (run 04) and extraction.
