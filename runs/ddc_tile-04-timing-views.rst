.. ===========================================================================
.. ddc_tile-04-timing-views.rst : the tile's timing views against flat timing
.. ===========================================================================

==================================================
ddc_tile run 04: timing views against flat timing
==================================================

This run wrote the tile's SS and FF timing views again from the routed
tile of run ddc_tile-03 and compared them, crossing by crossing, with flat
timing of the routed top of run lagoon_ddc-08 (ECO variant). No database
was changed and the top was not built again: the figures below are a
trial of the view script on existing databases, not a sign-off. The view
script and the comparison are those of commit 802ff39 (``abstract.tcl``
and ``scripts/flat_timing.tcl``).

Bound
=====

The specification's section 12 sets the bound: at every tile crossing of
the routed top, in func and shift mode, for setup and hold, the view may be
at most 5 ps optimistic against flat timing at SS and at FF. A crossing is
one tile pin. Flat timing takes the worst slack over the pin's leaf loads
inside the tile (inputs) or outside it (outputs); the top through the view
takes the slack at the tile pin itself. ``make checks-flat-timing`` fails
where a view is more than ``FLAT_VIEW_BOUND`` (5.0 ps) optimistic, where a
view leaves a flat-timed crossing untimed, and where a view or the list of
crossings is missing. Its self-test lowers the setup check of
``col_eval`` by 30 ps in the SS view and sees it fail::

   MISS  func SS setup: the view is 57.8 ps optimistic at u_tile_0/col_eval

Views of run ddc_tile-03 (before)
=================================

``write_timing_model`` characterises the input checks at an ideal input
slew, leaves out the SDC's derates and writes one clock-to-output arc per
output. Against flat timing of run lagoon_ddc-08 (ECO), 3,792 crossing
checks per mode and corner:

======================================  ==========  ==========
Crossing checks over 5 ps optimistic    func, SS    func, FF
======================================  ==========  ==========
all                                     2,299       2,104
setup into an input                     992
setup out of an output                  904
hold into an input                      249
hold out of an output                   154
======================================  ==========  ==========

The most optimistic crossing is ``u_tile_0/cfg_thresh[6]``, setup at SS,
121.3 ps: the configuration registers of the top drive each bit to all
eight tiles through one net, whose slew at the inner loads reaches
724.9 ps (an INVx6 driving 110 fF), while the view times the pin at an
ideal slew. The five crossings with the least flat setup slack, func mode
at SS:

===========================  ==========  ===============  ===========
Crossing                     Flat (ps)   Top, view (ps)   Optimism
===========================  ==========  ===============  ===========
``u_tile_0/scan_in[1]``      -14.5       +58.6            73.1
``u_tile_4/scan_in[0]``      -6.7        +63.8            70.5
``u_tile_3/det_valid``       -6.2        +9.7             15.9
``u_tile_4/scan_in[1]``      -1.4        not recorded     not recorded
``u_tile_7/rst_n``           +18.5       +42.4            23.9
===========================  ==========  ===============  ===========

Views of commit 802ff39 (after)
===============================

The views are now written with the SDC's derates in every check, the setup
and hold checks characterised at a data slew of 90 ps (SS) and 60 ps (FF)
and a clock pin slew of 45 ps (SS) and 25 ps (FF), that data slew written
as ``max_transition`` on every input pin except ``clk`` (136 pins), a
5.0 ps setup guard on the setup checks and the late output arcs, and a
second, earlier clock-to-output arc per output: the late arc less the
output's spread of arrivals at the driver, times the early cell derate.
OpenSTA keeps one arc per pin pair and condition, so both arcs carry a
condition that is always true. Against the same flat timing:

=============================================  ==========  ==========
Crossing checks                                func, SS    func, FF
=============================================  ==========  ==========
over 5 ps optimistic, slew within the limit    0           0
most optimistic, slew within the limit         +3.9 ps     +0.8 ps
over 5 ps optimistic, slew over the limit      651         385
hold out of an output over 5 ps                0           0
=============================================  ==========  ==========

The worst crossings within the slew limit are ``u_tile_6/col_block_start``
at SS (3.9 ps, slew 71 ps) and ``u_tile_3/det_data[19]`` at FF (0.8 ps).
Shift mode gives the same counts. Every crossing still over the bound is
one whose flat slew exceeds the new ``max_transition`` of the view: on the
top of run lagoon_ddc-08, built on the old views, nothing limited the slew
at the tile pins. A top built on the new views sees those limits in its
repair, which buffers the broadcast configuration and scan nets; whether
the bound then holds at every crossing is for that build to show.

Pixel input hold
================

``make top-port-hold`` (``flow/lagoon_ddc/port_hold.tcl``) on the ECO
variant of run lagoon_ddc-08, FF with routed parasitics, lists for each
input port its worst hold path, the hold repair's delay cells on it, its
slack and its slack without them. 822 delay cells lie on 178 port paths;
115 of those paths need them and 63 would meet hold without. A pixel
input path carries about seven delay cells worth about 80 ps, and its
slack of about +50 ps would be about -29 ps without them: on the routed
top these cells are needed, so the clock estimate's error does not by
itself account for them. The estimate does run late: the placement estimate of the
clock wires' capacitance is above the routed value (routed over estimate
0.915 over all clock nets, 0.795 on the stream feeder's pixel clock nets,
0.873 on the trunk), so ``pix_ref[29]``'s register clock reads 524.9 ps
estimated against 504.7 ps routed at SS; global routing's estimate is
further off (562 ps). The 63 spare paths carry cells that the routed top
does not need; how many of them this error put in was not measured.

How the figures were made
=========================

The views of commit 802ff39 come from ``make tile-abstract`` on the
routed tile of run ddc_tile-03; the views "before" are those that run
ddc_tile-03 wrote. Each comparison is ``make checks-flat-timing`` on the
ECO variant of run lagoon_ddc-08 with ``TOP_TILE_VIEWS`` naming the views,
which writes every crossing with its slack through the view, its flat
slack and its flat slew to ``crossings.txt`` in its work folder. The split
of the crossings by whether their flat slew lies within the views'
``max_transition`` was read from that file; no committed script makes it.
The port hold figures come from ``make top-port-hold`` on the same
database. The databases of both runs are not kept, so these figures can
be made again only after the two runs have been rebuilt
(``make tile-eco`` and ``make top-eco`` at their commits).

What is open
============

* The top has not been built on the new views; flat timing of such a top
  is the test of the bound.
* The spare delay cells on 63 port paths stay until the hold repair
  reads a better clock estimate.
