.. ===========================================================================
.. lagoon_ddc-01-placed-views.rst : top clock tree on the placed tile's views
.. ===========================================================================

=================================================
lagoon_ddc run 01: clock tree on placed views
=================================================

The top was taken through floorplan, placement and clock tree synthesis
on four threads, with the tile abstract written from the placed tile
(``3_place.odb``). The SRAM clock pins were taken off the net before the
tree and hung on the register tree after it.

The tree builder read an insertion delay of 812 ps (rise) and 622 ps
(fall) from the model's ``max_clock_tree_path`` and delayed the register
tree by that much. Repair after the tree stood at -650 ps after 700
iterations and was stopped:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 79 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1044 sinks.
   [INFO CTS-0036]  inserted 363 delay buffers
        0* | ... | -1177.935 |  -218272.1 |  -596400.2 |   2896 | u_ahb_slave.read_data\[11\]$_DFFE_PP_/SE
      700* | ... |  -649.746 |  -217656.6 |  -484866.8 |   2896 | u_tile_4/scan_en

The placed tile is timed with an ideal clock, so the setup and hold arcs
of its model count from an internal clock at 0 ps, while its clock tree
path is the unbuffered clock net of 2,900 sinks. A top balanced to that
path launches into the tile 700 ps after the model expects it, and the
paths into the tile's pins fail by about the insertion delay.

The placed views cannot give a tree that means anything. Until the routed
tile's views existed, the top was developed on a scratch copy of the
placed views whose ``max_clock_tree_path`` is 0, which agrees with their
ideal arcs. The final runs use the routed tile's views, whose arcs and
insertion delay both come from the built tile tree.

The table below compares the two views.

===============  ===================  =========================
Figure           Placed views         Views used until routed
===============  ===================  =========================
insertion read   812 / 622 ps         0 ps
delay buffers    363                  45 (run 02)
setup WNS        -1178 ps at start    -33 ps after repair
===============  ===================  =========================

Not checked in this run: hold, routing and everything after.
