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
at SS and FF, netlist, SPEF and SDC, all written by ``make handoff``
(section 9). The eight ``ddc_tile`` instances are hardened once and placed
as macros inside it, with the ten SRAMs in the spine between the two tile
rows.

The figures below name the run that made them. The top's figures are
those of run lagoon_ddc-08, whose ECO variant was signed off by a whole
run recorded at commit 2c03bd5. The ECO changed only threshold voltages,
so the clock, power and layout figures taken on its routed database
before the ECO (base variant, recorded at commit 20b57c4) hold for it.
The tile's figures are those of run ddc_tile-03 (commit cd8f853), signed
off again at commit 20b57c4.

2 Outline and pins
==================

The block is a rectangle of 363.798 x 201.960 um (73,472.6 um2), with its
origin at the lower left corner, as read from the routed database of run
lagoon_ddc-08. Every signal pin lies on M4, on the west or the east edge,
as listed below. Their functions are given in the Lagoon-DDC interface
description, section 1. The north and south edges have no signal pins.

=====  ================================  ============================================  ====
Edge   Interface                         Ports                                         Pins
=====  ================================  ============================================  ====
west   compute clock and reset           ``clk``, ``rst_n``                            2
west   pixel stream from the neighbour   ``pix_valid``, ``pix_line_start``,            163
                                         ``pix_swath_start``, ``pix_meas[79:0]``,
                                         ``pix_ref[79:0]``
east   defect records                    ``rec_valid``, ``rec_ready``,                 66
                                         ``rec_data[63:0]``
east   AHB-Lite slave                    ``hclk``, ``hresetn``, ``hsel``,              88
                                         ``haddr[11:0]``, ``htrans[1:0]``,
                                         ``hwrite``, ``hsize[2:0]``,
                                         ``hwdata[31:0]``, ``hready``,
                                         ``hrdata[31:0]``, ``hreadyout``, ``hresp``
east   scan                              ``scan_en``, ``scan_in[16:0]``,               35
                                         ``scan_out[16:0]``
=====  ================================  ============================================  ====

The west pins span y = 77.3 to 124.6 um and the east pins y = 73.9 to
128.0 um (run lagoon_ddc-08).

The block routes signals on M1 to M7 and carries power on M8 and M9. The
LEF blocks every layer over the whole outline, so nothing of the chip may
be routed over the block, and the chip's supply is connected on the M9
straps only (section 6).

The eight tiles (82.944 x 66.960 um each) lie in two rows of four with
8 um channels. The south row (tiles 0 to 3, west to east) is placed in R0,
and the north row (tiles 4 to 7) is mirrored about the x axis (MX), so
that every tile's pins face the central spine.

3 Clocks
========

``clk`` is the compute clock at 1.125 GHz (889 ps) and ``hclk`` the fabric
clock at 250 MHz (4 ns). They are asynchronous, and the only crossing
between them is the AHB handshake inside the block. In scan shift mode
both run at 200 MHz (5 ns). The SDC takes 27 ps of setup and 8 ps of hold
uncertainty on each clock, and 5% OCV derates on cells and nets.

Inside the block, ``clk`` runs as a trunk from its pin on the west edge
along the spine (``clock_trunk.tcl``), with a BUFx12 at most 100 um apart.
The trunk splits into four column nodes at x = 56.5, 147.4, 238.3 and
329.3 um. Each node drives the clock pins of its two tiles directly and,
through one delay-line buffer, the tree of the spine registers in its
column. The ``hclk`` registers lie at the east end, from x = 254.2 to
361.3 um.

The insertion delay below is the mean clock arrival at the block's own
registers from the clock pin, with a BUFx4 driving the pin. The skew is
that between those registers. The figures at SS and FF come from the
project's clock report of the routed database with its SPEF (``make
top-clock-report``, run lagoon_ddc-08, base variant), and those at TT from
that run's whole sign-off run with ``--record`` (commit 20b57c4).

======  ==========  ========================  =========================  =========  ==========
Clock   Registers   Insertion SS / TT / FF    Min to max, SS             Skew, SS   Skew, FF
======  ==========  ========================  =========================  =========  ==========
clk     5,430       493.0 / 375.5 / 308.5 ps  474.0 to 514.1 ps          40.1 ps    44.0 ps
hclk    105         127.2 / 93.7 / 75.4 ps    123.6 to 129.6 ps          5.9 ps     5.7 ps
======  ==========  ========================  =========================  =========  ==========

The chip clock should reach ``clk`` balanced against the 493.0 ps (SS) and
308.5 ps (FF) insertion, because the port budgets of section 5 count from
that mean arrival. The block's Liberty gives ``min_clock_tree_path`` and
``max_clock_tree_path`` as ``write_timing_model`` computes them over every
clock pin, the tiles' and SRAMs' included. In the views written from the
database of run lagoon_ddc-08, ``max_clock_tree_path`` of ``clk`` is
515.1 ps rising at SS, above the register mean of 493.0 ps, so those
values are not to be used for balancing. The tile's own insertion is 222.8 ps at SS and 132.1 ps at FF,
with 33.8 ps of skew (run ddc_tile-03).

The clock pins of the port registers, the tiles and the SRAMs arrive as
follows against the register mean of ``clk`` (clock report, run
lagoon_ddc-08). A tile's figure is its pin arrival plus the insertion of
its timing view (225.7 ps at SS, 137.9 ps at FF).

========================================  ===================  ===================
Clock pins                                SS                   FF
========================================  ===================  ===================
worst port register, east edge            +16.7 ps             +22.0 ps
worst port register, west edge            -19.0 ps             -13.8 ps
tile pin plus insertion                   -14.1 to -3.4 ps     -5.4 to +3.6 ps
SRAM clock pins                           -60.1 to -28.5 ps    -37.2 to -11.8 ps
========================================  ===================  ===================

Every port register and every tile lies within the 44.45 ps window (5% of
the period) at both corners, and the ``hclk`` port registers lie within
2.8 ps of their own mean. At FF the trimmed branches run faster than the
stream feeder's gated tree, so hold at the pixel inputs is met by hold
buffers on the port paths (up to eight BUFx2 on ``pix_ref[78]``), not by
the tree alone (run lagoon_ddc-08).

4 Resets
========

``rst_n`` (compute, on the west edge) and ``hresetn`` (fabric, on the east
edge) are active low and asynchronous at the pins. Each passes through its
own two-flop synchronizer and then acts as a synchronous reset, two or
three cycles of its own clock after the pin changes. Both clocks must run
during reset. No order is required between the two. Each may be asserted
and released at any time, alone, as the Lagoon-DDC specification,
section 9.2, describes.

For a start from power-up, each reset is held low for at least three
cycles of its own clock, with both clocks running, and the two are then
released in either order. The block then reports ``STATUS.IDLE``.
Register accesses to compute-side state end with ERROR while ``rst_n`` is
low, and an access whose address phase is sampled less than 35.1 ns after
it rises can still end with ERROR (interface description, section 4.4),
so the coefficient bank is programmed and ``RUN`` set only after both
resets have ended and that time has passed. The block accepts pixels once
``STATUS.READY`` is set.

In timing, each reset pin is bounded by one compute period (889 ps,
``set_max_delay -ignore_clock_latency``) to the first stage of its
synchronizer and has no hold check.

5 Port budgets
==============

The budgets below are the specification's limits, set by the block's SDC.
Each is the external delay that the chip may use, counted from the mean
clock arrival at the block's registers (section 3), and the minimum delay
is 0 on every port. The pixel inputs and the record outputs go straight
into and out of flops at the block edge.

===============================================  ========  =================  =================
Ports                                            Clock     Functional mode    Scan shift mode
===============================================  ========  =================  =================
``pix_*`` inputs                                 ``clk``   355 ps             2.0 ns
``rec_ready`` input                              ``clk``   445 ps             2.0 ns
``rec_valid``, ``rec_data`` outputs              ``clk``   445 ps             2.0 ns
AHB-Lite inputs (``hsel`` to ``hready``)         ``hclk``  1.8 ns             2.0 ns
AHB-Lite outputs (``hrdata``, ``hreadyout``,     ``hclk``  2.0 ns             2.0 ns
``hresp``)
``scan_in[15:0]``, ``scan_out[15:0]``            ``clk``   355.6 ps (40%)     2.0 ns (40%)
``scan_in[16]``, ``scan_out[16]``                ``hclk``  1.6 ns (40%)       2.0 ns (40%)
``rst_n``, ``hresetn``                           none      889 ps, no hold    889 ps, no hold
``scan_en``                                      ``clk``   held at 0          held at 1
===============================================  ========  =================  =================

Every input, both clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_R`` of the neighbouring block. Each output is timed with
a load of 4 fF (``rec_*`` and ``scan_out``) or 8 fF (``hrdata``,
``hreadyout`` and ``hresp``, which feed the fabric's read mux).

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS`` (0.7 V at TT). Its grid
ends in an M8 and M9 mesh of straps 1.6 um wide at a pitch of 10.8 um,
with VSS and VDD 1.6 um apart. The straps below are the block's supply
pins, and the chip connects to them on M9 only.

=====  =====  ==========  ====================================  ====================
Net    Layer  Direction   Centre lines                          Straps
=====  =====  ==========  ====================================  ====================
VDD    M9     vertical    x = 5.2 + 10.8 k um (5.2 to 361.6)    34, full height
VSS    M9     vertical    x = 2.0 + 10.8 k um (2.0 to 358.4)    34, full height
VDD    M8     horizontal  y = 5.2 + 10.8 k um (5.2 to 199.6)    19, full width
VSS    M8     horizontal  y = 2.0 + 10.8 k um (2.0 to 196.4)    19, full width
=====  =====  ==========  ====================================  ====================

The M8 straps are joined by vias to every M9 strap of their net. In the
LEF, M8 shows as pin shapes only at the west and east edges, and the lower
grid (M1, M2 and M6) is listed as pin geometry too, under the obstruction.

The IR analysis feeds each rail from bumps 50 um apart in x and y, the
ground array offset by 25 um in x: 28 bumps per rail, VDD at x = 25 +
50 i, VSS at x = 50 + 50 i (i = 0 to 6) and both at y = 25 + 50 j (j = 0
to 3). Each bump is a 16 um pad over the M9 straps of its rail and feeds
each strap under it at three points, 6 um apart in y, 132 points per rail.
The block's IR figures assume a feed of the M9 straps at least as dense
as this.

The analysis takes the workload power at TT, 90.8 mW, about 130 mA per
rail at 0.7 V (run lagoon_ddc-08). Of this, 79.2 mW is in the macros: each
of the eight tiles at its own run's 2.18 mW (run ddc_tile-03), and each of
the ten SRAMs at 6.15 to 6.21 mW. The SRAM figure is the 3.2 mW that the
fakeram Liberty gives for the workload plus the 3 mW per SRAM that the
specification's limits add to each instance of both SRAM macros. The drop
is 1.64% on VDD (11.5 mV) and 1.53% on VSS (run lagoon_ddc-08), against
the block's share of 2.2% of the 3% per rail. The tiles' own share is
0.8%, and they read 0.18% (VDD) and 0.21% (VSS) in run ddc_tile-03.

7 Scan and test mode
====================

Every flop but the reset synchronizers' is a scan flop (``SDFH``), and
every clock gate is an ASAP7 ICG cell with ``SE`` tied to ``scan_en``. The
block has 17 chains, each of one clock domain, as listed below with their
lengths in run lagoon_ddc-08. Each compute chain enters its tile's chain
first.

=====  =================================  ========  ==========================================  ==============
Chain  Ports                              Clock     Path                                        Flops
=====  =================================  ========  ==========================================  ==============
0-15   ``scan_in[j]``, ``scan_out[j]``    ``clk``   chain (j mod 2) of tile floor(j/2), then a  1,479 to 1,527
                                                    segment of 339 or 340 spine flops beside
                                                    that tile
16     ``scan_in[16]``, ``scan_out[16]``  ``hclk``  the AHB slave's flops on ``hclk``           103
=====  =================================  ========  ==========================================  ==============

The tile's chains hold 1,187 flops (even j) and 1,140 flops (odd j).

There is no separate test-mode pin. ``scan_en`` high selects shift, and
the SDC holds it by case analysis, at 0 in functional timing (which also
covers capture) and at 1 in shift timing. In shift both clocks run at
200 MHz. The ASAP7 scan flop has only an inverting output, so every flop
inverts the shifted data, and the SDO of a chain is its SDI inverted when
the chain holds an odd number of flops. The project's scan shift
simulation (``make checks-scan-sim``) shifts every chain of the final
database. On the routed database of run lagoon_ddc-08 all 17 chains pass,
and every pattern comes out after exactly its chain length.

8 Timing and sign-off figures
=============================

The figures below are those of the last whole sign-off run of each level,
with ``--record``: run lagoon_ddc-08's ECO variant at commit 2c03bd5 and
ddc_tile-03's database at commit 20b57c4. Setup is at SS and hold at FF
unless stated, with the derates and uncertainty of section 3.

============================  ==================================  ==================
Figure                        Top (lagoon_ddc-08, ECO)            Tile (ddc_tile-03)
============================  ==================================  ==================
verdict                       SIGNOFF PASS (29 checks)            SIGNOFF PASS
setup WNS, functional         +9.7 ps                             +27.6 ps
hold WNS                      +7.2 ps (FF), +35.6 ps (SS)         +9.9 ps
setup WNS, scan shift         +454.2 ps                           +2,274.5 ps
slew over the Liberty limit   0                                   0
port registers from the mean  22.0 ps (limit 44.45 ps)            18.4 ps
clock slew at TT              39.5 ps (limit 60 ps)               35.7 ps
IR drop VDD / VSS             1.64% / 1.53%                       0.18% / 0.21%
power, workload at TT         90.8 mW                             2.18 mW
cell area                     3,967 um2                           3,108 um2
cells at synthesis            20,252                              22,090
throughput                    8 pixels per cycle                  not applicable
pixel-to-record latency       14 cycles at most                   not applicable
============================  ==================================  ==================

Before its ECO, the routed top missed setup by 27.8 ps on 5 endpoints of
the record merge and one slew limit by 3.6 ps; 26 swaps of RVT cells to
their LVT twins closed both without touching the routing.

Flat timing of the routed top with the routed tile (``make
checks-flat-timing`` on run lagoon_ddc-08's ECO variant, every loaded
driver annotated) reads hold +7.2 ps at FF, the same as the top alone,
and setup -14.5 ps at SS on one tile crossing, into
``u_tile_0/scan_in[1]``, where the top alone reads +58.6 ps (section 9).

9 Views
=======

``make handoff`` writes every view into ``build/handoff/`` from the final
databases that sign-off reads: the tile's ECO variant and the top's
variant named in its sign-off configuration, the ECO variant of run
lagoon_ddc-08. ``make handoff`` wrote all 15 views from it and the
signed-off tile (0 of 15 missing or empty, commit d988fe1). ``HANDOFF_TILE_ODB`` and
``HANDOFF_TOP_ODB`` name other databases. The target lists each view with
its size, and fails if a view is missing, empty or does not name its
design.

===================================  ======  ================================================
View                                 Corner  Content
===================================  ======  ================================================
``ddc_tile/ddc_tile.lef``            none    abstract, with the reserved M6 bands open
``ddc_tile/ddc_tile_ss.lib``         SS      timing model, from the final SPEF
``ddc_tile/ddc_tile_ff.lib``         FF      timing model, from the final SPEF
``ddc_tile/ddc_tile.gds``            none    layout
``ddc_tile/ddc_tile.v``              none    netlist, without physical-only cells
``ddc_tile/ddc_tile.spef``           all     the flow's final extraction, one RC set
``lagoon_ddc/lagoon_ddc.lef``        none    abstract, every layer blocked
``lagoon_ddc/lagoon_ddc_ss.lib``     SS      timing model, from its own extraction
``lagoon_ddc/lagoon_ddc_ff.lib``     FF      timing model, from its own extraction
``lagoon_ddc/lagoon_ddc.gds``        none    layout with the tiles' GDS merged in
``lagoon_ddc/lagoon_ddc.v``          none    netlist, without physical-only cells
``lagoon_ddc/lagoon_ddc_ss.spef``    SS      extraction of the final database
``lagoon_ddc/lagoon_ddc_ff.spef``    FF      extraction of the final database
``lagoon_ddc/lagoon_ddc_func.sdc``   both    functional mode, as read with its reference pins
``lagoon_ddc/lagoon_ddc_shift.sdc``  both    scan shift mode, as read with its reference pins
===================================  ======  ================================================

Each timing model is written in an OpenROAD session of its one corner,
with the block's SDC less its ``set_driving_cell``, because the model
would otherwise count the driver's delay into every arc. The models are
of the flow's mode, with functional clocks and ``scan_en`` free, so that
they hold both the functional and the shift arcs. The SDC of each mode is
written by ``write_sdc`` after the block's SDC has been read with that
mode set, with both corners loaded. Its port delays refer to the register
nearest the mean clock arrival (``-reference_pin``). ASAP7 has one set of
extraction rules, so the SS and FF SPEF files hold the same RC. The SRAMs
have a typical view only, which stands in at both corners with the SDC's
10% derate, and the SRAM cells in the GDS are empty because the kit's
fakeram views have no layout.

The tile's timing models were read by one timing tool only: OpenSTA as
built into OpenROAD 26Q2 (and the stand-alone ``sta`` 3.1.0 of the same
code), in the top's flow and in ``make checks-flat-timing``. The sign-off
command times the top flat from its netlists and parasitics and does not
read these models. Two features of the tile's models depend on how
OpenSTA reads Liberty, and an integrator with another timing tool should
check both:

* Each output carries two ``rising_edge`` arcs from ``clk``: the arc that
  ``write_timing_model`` writes, timed with the late analysis's pin
  capacitances and slews, and a copy earlier by the spread between the
  output's latest and earliest arrival in the tile, with the SDC's early
  derate applied to its values. A timing tool takes the later of two
  parallel arcs for setup and the earlier for hold, so that hold at the
  top reads the early arrival and setup the late one. OpenSTA keeps only
  one arc per pin pair and condition, and reads an unconditional arc
  beside conditional ones as their default only, so both arcs carry the
  condition ``when : "scan_en | !scan_en"``, which always holds. A tool
  that keeps both unconditional arcs, or that evaluates ``when`` against
  the top's case analysis of ``scan_en``, reads the same two arcs; a tool
  that drops conditional arcs without a matching ``sdf_cond`` or mode
  reads neither and leaves the outputs untimed, which its unconstrained
  path report shows.
* Every input but ``clk`` carries ``max_transition`` (90 ps in the SS
  model, 60 ps in the FF model): the data slew at which its setup check
  was characterised. A top that drives a tile input slower than that is
  outside the model, and OpenSTA reports it as a slew violation at the
  tile pin.

The tile's timing models were compared with flat timing of the routed
top with every net's parasitics (``make checks-flat-timing``), on run
lagoon_ddc-07 and again on run lagoon_ddc-08 (base variant). Their figures
are optimistic at the tile boundary by the amounts below. At the worst
input of run lagoon_ddc-07, ``write_timing_model`` characterises the check
at an ideal data slew and leaves the SDC's 5% derates out. The other rows
were measured but not traced term by term. A top that times the tile
through these views must keep the larger margin of the two runs.

=================================  ===================  =================================  ====================
Crossing                           Run lagoon_ddc-07    Run lagoon_ddc-08                  Cause (run 07)
=================================  ===================  =================================  ====================
setup into a tile input, SS        38.7 ps optimistic   73.1 ps optimistic                 input slew 28.0 ps,
                                   (``u_tile_7``)       (``u_tile_0/scan_in[1]``)          derates 14.2 ps
setup out of a tile output, SS     7.5 ps optimistic    15.9 ps optimistic                 not traced
                                                        (``u_tile_3/det_valid``)
hold into a tile input, FF         8.8 ps optimistic    14.8 ps optimistic                 not traced
                                                        (``u_tile_3/scan_in[0]``)
hold out of a tile output          11.0 ps optimistic   2.2 ps optimistic at FF            one late arrival per
                                   at SS                (``u_tile_4/det_data[32]``),       output arc
                                                        4.9 ps at SS
=================================  ===================  =================================  ====================

In run lagoon_ddc-08 the worst crossing is the scan input of tile 0. With
the tile chain first, ``scan_in[1]`` runs from its port on the east edge
across the die straight into the tile, and flat timing reads -14.5 ps at
SS where the top alone reads +58.6 ps.

Since commit 802ff39 the view script, which ``make tile-abstract`` and
``make handoff`` both run, writes the checks with the SDC's derates at a
data slew of 90 ps (SS) and 60 ps (FF), that slew as ``max_transition``
on every input but ``clk``, a 5 ps setup guard and an earlier
clock-to-output arc per output; the specification's section 12 bounds
the views' optimism at 5 ps, and ``make checks-flat-timing`` compares
every crossing against that bound. Run ddc_tile-04 compared these views
with the top of run lagoon_ddc-08; the top of run lagoon_ddc-09 (commit
8fe0da0) is the first built on them. There flat timing meets setup
(+5.0 ps, SS) and hold (+4.8 ps, FF) in both modes, the top through the
views agrees with it within 0.4 ps at each worst figure, every tile input
is within the views' slew limit, and 2 of 15,168 crossing checks exceed
the bound: setup at FF out of ``u_tile_7/coef_wb_data[17]``, 6.9 ps
optimistic, where the output drives a long wire and the view's arc, made
for a lumped load, does not see the wire's resistance. A top that uses
these views should put a repeater near any tile output or input whose
wire is long; the top's flow does so at 80 um of wire (commit 490b946 for
the outputs).

The clean build of run lagoon_ddc-10 (commit b93e21f), whose top has
those repeaters at outputs too, was compared the same way. Flat timing
meets setup (+2.2 ps, SS) and hold (+9.0 ps, FF) in both modes, every
tile input is within the views' slew limit (worst 75.5 ps SS, 50.2 ps
FF), and the worst ``coef_wb_data`` crossing is 2.4 ps optimistic. One
crossing reads over the bound: setup at SS out of ``u_tile_2/det_valid``,
6.9 ps by the check's pin slacks. Path reports of the same sessions give
the worst flat path through that crossing 178.3 ps of slack against
172.9 ps through the view, 5.4 ps pessimistic, so that figure comes from
the flat pin slack (166.0 ps), which lies 12.3 ps below every path
through the pin, and not from the view (the run's record gives both
reports).

10 Release 1.1
==============

Release 1.1 adds the read-only register ``REC_HIGH`` at 0x044, the
record FIFO's high-water mark (Lagoon-DDC interface description, section
4.2). It is made as an ECO on release 1.0's routed top, and the tile is
not touched. Integration sees the changes below, and nothing else.

=================================  ==========================================================
Item                               Change from release 1.0
=================================  ==========================================================
Ports, pins, outline               none (sign-off's ``frozen`` check keeps them)
Register map                       0x044 reads ``REC_HIGH`` and answers OKAY; it ended with
                                   ERROR as an unmapped address before
Tile views and GDS                 none: the eight tiles are release 1.0's
Top views                          remade from the ECO's database by ``make rec-high-handoff``
                                   into ``build/handoff_rec_high``
Scan                               the 18 new flops join chain 11 (section 7), which
                                   grows from 1,480 to 1,498 flops with the tile
=================================  ==========================================================

The ECO's sign-off gives SIGNOFF PASS with setup +0.2 ps at SS and hold
+6.7 ps at FF (run lagoon_ddc-11, commit 8be140b). Its figures beside
release 1.0's are in the run record ``runs/lagoon_ddc-11-rec-high-eco.rst``.

11 Release 1.2 spare cells
==========================

Release 1.2 adds groups of spare cells to the base layers of the tile and
the top, so that a later fix can be made in the metal layers alone
(specification, section 14). Each level is an ECO on its routed release
database: the tile on release 1.0's, the top on release 1.1's with the new
tiles. The function, ports and pins are unchanged, and the spare cells
drive nothing. Integration sees the changes below.

=================================  ==========================================================
Item                               Change from release 1.1
=================================  ==========================================================
Ports, pins, outline               none (sign-off's ``frozen`` check keeps them)
Function, registers, scan chains   none (``frozen`` keeps netlist and logic apart from the
                                   spares; the scan shift simulation passes unchanged)
Tile views and GDS                 remade from the tile with spares by ``make
                                   spares-tile-views``; same pins and timing arcs
Top views                          remade by ``make spares-handoff`` into
                                   ``build/handoff_spares``
Spare-cell lists                   ``ddc_tile_spares.csv`` and ``lagoon_ddc_spares.csv`` in
                                   the hand-off folder: instance, master, group, kind, x, y,
                                   orientation and use (free or used, from release 1.3) of
                                   every spare cell
=================================  ==========================================================

A metal-only change uses the spares as follows. The fix is synthesized
and mapped onto the kinds of section 14 by hand or with the project's
difference tool (``scripts/eco_diff.py``). The group nearest the logic is
taken from the spare-cell list. Each input that the fix uses is cut from
its run's tie net and joined to its new driver, each output used is
joined to its new load, and a spare flop takes its clock from the nearest
leaf net of the tree, which adds a sink to that net. Cells are never
moved, and the spares' dont-touch marks are cleared only on the cells
that the fix uses. The changed nets are routed on the database, the
tie nets keep the inputs that stay spare, and the new layout is signed
off with ``[frozen]`` keeping ``base_layers``, which proves that only metal
and via layers changed. A flop used for a new register must also be
joined to a scan chain, or be listed as outside scan with its reason.

12 Release 1.3 metal-only change
================================

Release 1.3 adds ``STATUS.REC_STALL`` (interface description, section 4.2)
to the top as a metal-only ECO on release 1.2's routed top, with release
1.2's tile views and GDS. Eight spare cells of group g40, beside the
register file's counters, are rewired: the flop holds the flag, and an
AOI21 with two inverters gives its next state, a NOR2, a NAND2, an
inverter and an OAI21 the read data's bit 2. No cell is added, removed,
moved or resized, and sign-off's ``frozen`` check keeps ``base_layers``,
so a mask set of release 1.2 needs new metal and via masks up to M7 only.
Integration sees the changes below.

=================================  ==========================================================
Item                               Change from release 1.2
=================================  ==========================================================
Ports, pins, outline, tile         none (``frozen`` keeps them; the tile is not touched)
Function                           ``STATUS`` bit 2, ``REC_STALL``
Scan chain 11                      one flop longer: ``spare_g40_flop_0`` between
                                   ``record_drop_count[98]`` and ``[97]``
Clock tree                         the flop is a new sink of leaf net
                                   ``clock_trim_238_net``
Top views                          remade by ``make rec-stall-handoff`` into
                                   ``build/handoff_rec_stall``
Spare-cell lists                   the top's list marks the eight used cells ``used`` in its
                                   ``use`` column; the tile's is release 1.2's
=================================  ==========================================================

The used spares keep their dont-touch marks, which eco.tcl lifts only for
its edits. The nets that the new logic reads were taken from release
1.2's netlist by ``make rec-stall-nets`` and are checked by their drivers
before any edit.

13 Not checked
==============

Both levels are signed off, and release 1.0 is made, on the clean build
of commit 57287bb (run lagoon_ddc-10), whose ``make signoff`` wrote the
hand-off views (``make handoff``, 3.0 minutes). The items below are not
covered by the sign-off command, or are open in the project's own checks.

* The crossing check of flat timing compares the views with flat timing
  without clock reconvergence pessimism removal (commit 57287bb), since
  with it OpenSTA's pin slacks and the path slacks part by up to about
  12 ps (43 ps at one hold check); the credit lies on the top's tree
  above a tile's branch in both sessions (section 9). The release
  build passes it with every view within 3.0 ps. The hand-off views were
  not compared file by file with those of an earlier build.
* The hand-off views have not been read back by a chip flow. The tile's
  timing models are compared with flat timing at every crossing by
  ``make checks-flat-timing``; the top's models are not, and the models'
  clock-tree-path values are not the register insertion (section 3).
* SRAM timing and power rest on the kit's typical fakeram views, so every
  figure that involves them is an estimate.

14 Power and area recovery
==========================

The recovery (``ddc_tile_lp``, ``lagoon_ddc_lp``, ``make signoff-lp``)
keeps the 1.125 GHz grade's outlines, pins, port budgets and function.
What changes for integration is listed below.

=================================  ==========================================================
Item                               Change
=================================  ==========================================================
Coefficient and record spill       each macro's clock passes a clock gate (ICGx1) beside its
SRAM clocks                        clock pin and a BUFx12 to the pin; the clock runs only in
                                   cycles that access the macro, and in scan shift
                                   (``scan_en`` is the gates' test enable)
SRAM read ports                    a gated macro keeps its last read word in a cycle without
                                   access; every unit reads in the cycle after the read, so no
                                   port behaviour changes
Tile chains                        stitched by clock branch, then placement; the chains keep
                                   their ports, and their lengths come from the routed tile
                                   (scan shift simulation)
Tile chain ends                    each chain starts at the flop nearest its ``scan_in`` pin
                                   and ends at the flop nearest its ``scan_out`` pin, all four
                                   pins at the east end of the north edge, as in release 1.3
Top ECO                            the recovery's own: repair on global-route parasitics, no
                                   BUFx2 or BUFx3 from slew or setup repair, hold repaired
                                   again on the final extraction
Hold cells                         RVT HB delay cells (HB1xp67 to HB4xp67) from hold repair,
                                   next to BUFx2 from the global-route repair and the ECOs;
                                   both are named ``holdN`` or ``eco_*hold_N``
Tile views                         written from the recovered tile, one corner a session, as
                                   before
=================================  ==========================================================

The SRAM clock gates are covered by the functional testbench and four
hand mutants only: scan shift opens them, so no scan pattern sees a gate
whose enable is stuck. A macro that gates its clock internally on its
chip enable would show little of the recovery's SRAM saving, which rests
on the kit's fakeram view (section 13).
