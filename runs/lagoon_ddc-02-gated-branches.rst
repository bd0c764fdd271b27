.. ===========================================================================
.. lagoon_ddc-02-gated-branches.rst : stock tree, gated branches apart
.. ===========================================================================

=================================================
lagoon_ddc run 02: stock tree, branches apart
=================================================

Clock tree synthesis with the stock tree builder (BUFx12, clusters of 24
sinks within 20 um), on the placed tile's views with zero insertion delay
(run 01), and with each SRAM clock pin on the nearest leaf net of the
register tree. Setup repair ended at -33 ps, and hold repair then failed:

.. code-block:: text

   [INFO CTS-0036]  inserted 45 delay buffers
   [INFO RSZ-0046] Found 5098 endpoints with hold violations.
       final |  4 |  4993 |  0 |  +0.7% | -129.261 | -18001.959 | gen_lane[0].u_lb_unit/u_lb_ram.u_macro/wd_in[8]
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder puts the clock gates on its macro tree beside the tiles
and builds each gated branch below its gate as a tree of its own. Its
latency balancer evens out the trees' average arrivals only. On the same
tree at the slow corner, the free register tree spread from 432 to 510 ps,
and the 70 gated branches, each within 2 ps inside, lay anywhere from 328
to 530 ps. The worst hold path ran from a flop of lane 0's
``even_clock`` branch, clocked at 372 ps, into its line buffer SRAM,
whose clock pin hung on a heavily loaded leaf 40 um away at 575 ps. Three
other settings of the tree builder (stock clustering,
``-balance_levels``, BUFx12 with ``-balance_levels``) gave the same
picture within 10 ps.

``post_cts.tcl`` now trims the tree once it is built. Each register
branch (a gated branch at its clock gate, a free leaf at its flops), each
tile clock pin and each SRAM clock pin is delayed by a chain of BUFx12 to
one target, the latest arrival before trimming. The tiles aim at the
target less their insertion delay, and the SRAMs 40 ps ahead of it.
Chains are legalized between rounds, since spreading them delays them
further. Each SRAM has a clock buffer of its own beside its pin, fed from
the level above the nearest leaf buffer, so that it can be set early.

The table below compares the stock tree with the trimmed one of run 03.

===========================  ===================  ====================
Figure (slow corner)         Stock tree           Trimmed (run 03)
===========================  ===================  ====================
register arrivals            328 to 537 ps        516 to 562 ps
gated branch means           329 to 530 ps        523 to 561 ps
hold endpoints in repair     5,098                4,614
hold buffers                 4,993, not closed    7,585, closed
===========================  ===================  ====================

Not checked in this run: anything after the tree stage, which failed.
