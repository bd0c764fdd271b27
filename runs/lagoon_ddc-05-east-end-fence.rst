.. ===========================================================================
.. lagoon_ddc-05-east-end-fence.rst : fence for the fabric cells, refused
.. ===========================================================================

=================================================
lagoon_ddc run 05: fence for the fabric cells
=================================================

The clock report of run 03 gave the span of the ``hclk`` registers as
x = 264 to 361 um on a die 364 um wide. The AHB slave's request and write
data registers and the fabric half of the handshake synchronizers sat
between the last line buffer SRAMs and the record FIFO, pulled west by
the register bridge, while the floorplan means the slave to sit east of
the record FIFO beside its pins.

A region over the spine east of the record FIFO (x = 334 to 364 um, 1,788
um2) was created in ``macros.tcl`` for the 105 cells named
``u_ahb_slave.*`` and ``u_fabric_reset.*``. Global placement refused it,
as an inclusive region and again as an exclusive one:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: east_end
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region was taken out again. The ``hclk`` tree stays small (5.5 ps of
skew, 141 ps of latency at the slow corner) and the crossing paths are
bounded by one compute period, so the spread costs no timing. The clock
report now checks that ``hclk`` clocks the AHB slave and the fabric reset
synchronizer alone, and gives their span in x beside the record FIFO.

The table below gives the placement of the ``hclk`` registers in the
runs before and after.

==========================  ======================  ======================
Figure                      Run 03                  Run 07
==========================  ======================  ======================
``hclk`` registers          105                     105
span in x                   264.2 to 361.0 um       259.3 to 360.6 um
record FIFO SRAM ends at    x = 334.0 um            x = 334.0 um
``hclk`` skew at WC         4.0 ps                  5.5 ps
==========================  ======================  ======================

Not checked in this run: anything after global placement, which failed.
