.. ===========================================================================
.. lagoon_ddc-10-release-build.rst : the clean builds for release 1.0
.. ===========================================================================

===================================================
lagoon_ddc run 10: the clean builds for release 1.0
===================================================

This run is ``make signoff`` from a fresh clone with ``build/`` linked to
an empty folder under ``/var/cache``, at a commit that carries both fixes
of run lagoon_ddc-09 (the rail halo of commit 63d59dc and the repeaters
at the tiles' outputs of commit 490b946). It covers the tile's flow, its
timing views, the top's flow on those views, both levels' sign-off with
``--record``, and the project's checks (scan shift simulation, four-state
reset simulation, level targets, clock report, port hold, flat timing) and
the hand-off views.

Machine: 15 cores (``nproc``), 47 GB of memory, no swap. Thread counts
are pinned in the Makefile: the tile's flow on 12, the top's synthesis on
10, the top's flow on 12, the tile's views on 8, the tile's sign-off with
4 jobs, the top's sign-off on 12.

Attempt at commit 25d3b98, stopped in the top's ECO
===================================================

Started at 01:13. From ``build/steps/steps.txt``:

.. code-block:: text

   xprop-sim            01:13:03 01:13:08     0.1 min    0.2 GB  exit 0
   top-synth            01:13:03 01:13:27     0.4 min    0.3 GB  exit 0
   tile-flow            01:13:03 01:49:21    36.3 min   11.4 GB  exit 0
   tile-scan-sim        01:49:21 01:49:44     0.4 min    0.4 GB  exit 0
   tile-views           01:49:21 01:50:46     1.4 min    0.7 GB  exit 0
   tile-signoff         01:49:21 01:59:51    10.5 min    4.6 GB  exit 0
   top-flow             01:50:46 03:06:04    75.3 min   15.1 GB  exit 2 (stopped)

The tile gave ``SIGNOFF PASS ddc_tile: 26 passed`` with the ECO's figures
of run ddc_tile-03 (setup 28.8 ps, hold 2.3 ps before and 9.9 ps after
its repair). The top's stages matched the trial of commit 490b946 in run
lagoon_ddc-09 figure for figure:

* Floorplan: ``[INFO FLW-0969] Every supply rail has a via to the straps
  at least every 12 um.``
* Placement: 90 repeaters at tile pins, none over its slew limit; after
  the tree, 11 more, setup +2.4 ps, 2,349 hold buffers.
* Global route: no overflow (369,813 um, 19.02% of the resources), setup
  +1.7 ps after repair, 262 hold buffers, ``[INFO FLW-0962] Global route:
  0 tile input pins over their slew limit.``
* Detailed route: 0 violations after 31.0 min on 12 threads (peak
  15.8 GB).
* Routed top: setup +3.5 ps, hold +6.0 ps, one slew violation, so the ECO
  took its routing pass (``repair_design`` with its slew margin inserted
  14 buffers; 28 nets rerouted).

The ECO's detailed routing stopped twice on DRT-1231, each time on the
scan input of a flop that it had not touched, and its violations grew
from one attempt to the next::

   [ERROR DRT-1231] Pin gen_lane\[4\].u_lb_unit/current_word\[33\]$_DFF_P_/SI does not have access point
   [INFO FLW-0939] Attempt 1 of detailed_route stopped with DRT-1231; unrouted 1 nets of its pins (net9758) and routing again.
   [ERROR DRT-1231] Pin gen_lane\[3\].u_lb_unit/even_column\[15\]$_DFF_P_/SI does not have access point

Attempt 1 began with 849 violations after its first iteration, 195 of
them M1 and 367 M2 metal spacing, and still had 195 and 356 after the
second; attempt 2 began with 390 and 723. An ECO of 14 buffers does not
make 195 M1 spacing violations, so the build was stopped at 03:06 to find
where they came from.

Cause
-----

Each figure below is from the detailed router run by hand on that
build's ``6_final.odb`` with the fillers removed and nothing else
changed, for two iterations:

=========================================  ===========  ===========
Session                                    M1 spacing   all markers
=========================================  ===========  ===========
pin access computed again (7 threads)      195          552
pin access as stored (``-no_pin_access``)  195          552
non-default rules cleared (14 threads)     0            0
=========================================  ===========  ===========

Every one of the 552 markers names a clock net: clock tree synthesis
gives 160 clock nets non-default rules: the outputs of the clock gates
and the roots of the trees below them (``clknet_0_*``), and the spine's
``clock_spine_*_regs``. 442 of the markers lie against the VDD and VSS
rails. The main route's own session ends at 0 violations, but a new session that reads
the routed wires back checks them against those rules' wider spacing and
finds them too close. Pin access and the routing layers are not the
cause: the layers are set in the database at the floorplan, and pin
access gave the same 356 unique instances and 8,223 via access points in
the main route and in the ECO. With the markers there, the ECO's
repair iterations ripped up nets round them, and in the third iteration
of each attempt the router stopped on the scan input of a line buffer's
flop whose old wire ended at no access point inside the worker that held
it. Why those two pins in particular was not traced further.

Fix
---

Commit b93e21f sets the non-default rules of those nets aside for the
ECO's detailed routing and sets them back on the same nets after it; the
ECO touches no clock net, and stops if it ever reroutes one that carries
such a rule. Run by hand on the same routed top, on 14 threads::

   [INFO FLW-0930] ECO changed 14 cells net, rerouting 28 nets.
   [INFO FLW-0937] Set aside the non-default rules of 160 untouched nets for the ECO's detailed routing.
   [INFO FLW-0940] ECO detailed_route completed in attempt 1.
   [INFO FLW-0938] Set the non-default rules of 160 nets back.

Its detailed routing took three iterations (295, 3 and 0 violations,
about 7.5 minutes). The wires that the ECO adds are therefore routed to
the kit's rules and not to the wider spacing of the clock roots' rules;
the sign-off DRC and the extracted timing of the result are what count.
The retry loop on DRT-1231 stays as it was. Its second call in one
session began with twice the markers of the first (390 against 195 on
M1), so it cannot be counted on once the markers are there.
