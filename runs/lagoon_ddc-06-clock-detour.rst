.. ===========================================================================
.. lagoon_ddc-06-clock-detour.rst : clock net detoured round a tile
.. ===========================================================================

=================================================
lagoon_ddc run 06: clock net round a tile
=================================================

The first run on the routed tile's views (insertion delay 226 ps at SS
and 136 ps at FF, LEF unchanged) built and trimmed the tree as in run 03,
with every tile within 10 ps of the mean arrival once its insertion is
added (``make top-clock-report`` on ``4_cts``). Repair on the global
routes then started from:

.. code-block:: text

   0* | ... | -220.659 | -3448.4 | -11815.9 | 260 | u_rec_merge.gen_first\[2\]...
   [INFO RSZ-0046] Found 1099 endpoints with hold violations.
   170 | ... | -219.496 | -19889.395 | u_tile_5/col_line_start

The run was stopped, and the clock tree database was routed globally in
a scratch session. Tile 5's clock took 290 ps at the fast corner (346 ps
at the slow one) in the first buffer of its trim chain:

.. code-block:: text

   56.6  203.1 ^ clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)
  293.3  496.4 ^ clock_trim_389/Y (BUFx12_ASAP7_75t_L)

The route guide of ``clknet_leaf_4_clk`` runs on M2 and M3 from the leaf
buffer at x = 192 um up the west edge of the channel to y = 197 um, along
the far edge of tile 5 for 85 um, and back down: about 250 um for a
buffer 46 um away. The tile abstract leaves a strip of 1.06 um along the
tile's far edge open on every layer, and the channels and die margins are
open as well, so global routing used them to get round the crowded strip
between the coefficient bank and tile 5's pins. The same late clock made
the record paths of tiles 4 and 5 fail setup and the inputs of tile 5
fail hold.

``route_guard.tcl`` now runs before global routing and puts routing
obstructions on M1 to M5 over the tile rows, up to 1 um from the spine.
Only the tiles' open M6 bands and M7 are left to the top outside the
spine, as the specification plans.

The table below compares global routing before and after the guard.

==========================  ==================  ==================
Figure                      Without guard       With guard (run 07)
==========================  ==================  ==================
setup WNS before repair     -220.7 ps           -81.1 ps
hold WNS before repair      -219.5 ps           -49.1 ps
hold endpoints              1,099               949
overflow                    0                   0
==========================  ==================  ==================

Not checked in this run: detailed routing.
