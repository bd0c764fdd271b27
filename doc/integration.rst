.. ===========================================================================
.. integration.rst : notes for chip integration of Lagoon-DDC
.. ===========================================================================

=====================================
Lagoon-DDC integration notes
=====================================

1 Block
=======

``lagoon_ddc`` is one comparator of the mask inspection ASIC, for one
sensor quadrant. It is delivered as a hard block with its GDS, LEF, Liberty
at SS and FF, netlist, SPEF and SDC. The eight ``ddc_tile`` instances are
hardened once and placed as macros inside it.

2 Ports by edge
===============

The ports are grouped on two edges, as listed below. Their functions are
given in the Lagoon-DDC interface description, section 1.

=====  ================================  ===========================================================
Edge   Interface                         Ports
=====  ================================  ===========================================================
west   compute clock and reset           ``clk``, ``rst_n``
west   pixel stream from the neighbour   ``pix_valid``, ``pix_line_start``, ``pix_swath_start``,
                                         ``pix_meas[79:0]``, ``pix_ref[79:0]``
east   defect records                    ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``
east   AHB-Lite slave                    ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``,
                                         ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                                         ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``,
                                         ``hreadyout``, ``hresp``
east   scan                              ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
=====  ================================  ===========================================================

3 Port budgets
==============

The budgets below are the specification's limits, counted from the mean
clock arrival at the block's registers. The pixel inputs and the record
outputs go straight into and out of flops at the block edge.

===========================  ========  ======  ======
Ports                        Clock     Input   Output
===========================  ========  ======  ======
``pix_*``                    ``clk``   355 ps  none
``rec_ready``                ``clk``   445 ps  none
``rec_valid``, ``rec_data``  ``clk``   none    445 ps
AHB-Lite ``h*``              ``hclk``  1.8 ns  2.0 ns
===========================  ========  ======  ======

4 Clocks and resets
===================

``clk`` runs at 1.125 GHz (889 ps) and ``hclk`` at 250 MHz. They are
asynchronous, and the only crossing between them is the AHB handshake
inside the block. Both run during reset. ``rst_n`` and ``hresetn`` are
active low and may be asserted and released at any time, each alone. The
behaviour of each reset alone is given in section 9.2 of the
specification. After ``rst_n`` is released the block reports
``STATUS.IDLE`` and needs its coefficient bank programmed and ``RUN`` set
before it accepts pixels.

In scan shift mode both clocks run at 200 MHz with ``scan_en`` high. The
block has sixteen compute chains and one fabric chain (``scan_in[16]`` to
``scan_out[16]``). The SDO of each chain is inverted with respect to its
SDI because the ASAP7 scan flop has only an inverting output.

5 Power
=======

The block uses one supply pair, ``VDD`` and ``VSS``, on M8 and M9 straps.
Static IR drop is held to 3% per rail, of which 2.2% is the top level's and
0.8% each tile's. The ten SRAMs are assumed at 3 mW each. Power enters from
bumps 50 um apart for each rail.

6 Tiles
=======

The eight tiles are identical. The south row (tiles 0 to 3, west to east)
is placed in R0, and the north row (tiles 4 to 7) is mirrored about the x
axis (MX), so that every tile's pins face the central spine. A third of
each tile's M6 tracks is kept free in east-west stripes for the top's
buses.
