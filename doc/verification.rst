.. ===========================================================================
.. verification.rst : testbench runs, coverage and mutant results
.. ===========================================================================

=====================================
Lagoon-DDC verification
=====================================

1 Testbench
===========

The self-checking testbench (``tb/ddc_tb.sv``) drives only the ports of
``lagoon_ddc``. Expected records, counters and bank contents come from the
bit-exact reference model (``model/ddc_model.py``), whose generator writes
the cases in ``tests/cases/``. Register, reset and AHB behaviour is checked
against the specification directly. The same bench tests the tile where it
stands, all eight copies.

The runs are listed below. Each ends with ``BENCH PASS`` or ``BENCH
FAIL`` and has a watchdog. The twelve runs take about 9.5 s of simulation
together.

================  ======================================================================
Run               What it checks
================  ======================================================================
workload          full rate on all lanes, two swaths, lone defects in every tile (column
                  0, column 511, last line of a swath); figures for throughput, latency
                  and spread; stop with flush, bank read-back; restart from the written
                  kernels and a second read-back
gaps              idle cycles after column 511 and inside lines, marks on idle cycles,
                  swath change with a defect on the last line
storm             records from most evaluations of every tile, drops counted per tile
backpressure      the storm with short and long ``rec_ready`` stalls, and a sink that
                  raises ``rec_ready`` only after ``rec_valid``; then a 216-record burst
                  from one tile at one record per cycle with a 12-cycle stall, in which
                  no record may be dropped (peak backlog 203 records)
framing           short line, long line, line mark during a kernel swap, swath mark
                  without line mark, each followed by recovery
stop_mid          ``RUN`` cleared in mid-line: no flush, both sets written back
config            settings written mid-swath, taking effect at the next swath's first
                  evaluation, which gives a record only under the new settings
regs              ID, reset values, every register, the bank window, every ERROR case
reset_compute     ``rst_n`` alone in mid-traffic, accesses during and right after it, a
                  two-cycle reset swept through an AHB write, then a full case
reset_fabric      ``hresetn`` alone in mid-traffic, a transfer in each of the first
                  cycles after ``hresetn`` rises
extreme           residual and coefficient saturation both ways, rounding edges,
                  clamped noise
threshold         defects exactly on the threshold (no record) and one step above it
================  ======================================================================

Each check of the bench was seen to fail on a corrupted copy of a case: a
flipped record bit, a wrong ``PIX_DROP``, a flipped ``bank_out`` bit and a
moved trigger. With the SRAM models' output undefined after a disabled
cycle, as the platform's model has it, an earlier line-buffer unit that
relied on the output holding failed ``gaps`` with 384 record errors.

2 Coverage and mutants
======================

The figures below come from ``signoff run --only coverage,mutants``, for
the top at commit fa76c4a and for the tile at commit dddb811 (the tile's
RTL and draw are the same at both). After the record merge change of
commit 78da2cd the top's run gave the same figures and the same four
surviving control mutants.

==========================  ==============  ================================
Check                       Result          Bar
==========================  ==============  ================================
coverage, top, lines        100%            90%
coverage, top, branches     99.7%           90%
coverage, tile, lines       100%            90%
coverage, tile, branches    100%            90%
mutants, top, all modules   30 of 30        26 of 30
mutants, top, control       16 of 20        14 of 20
mutants, tile, all modules  29 of 30        26 of 30
mutants, tile, control      18 of 20        14 of 20
==========================  ==============  ================================

The surviving mutants are listed below with the reason no test reaches
them. No design change was made to remove one.

==================================  ==========================================================
Survivor                            Why no test within the specification reaches it
==================================  ==========================================================
tile, clock gate test pin           the compare-stage gate then opens every cycle, but the
                                    record register samples that stage only after a defect,
                                    when it holds the same values either way
tile, ``THRESH`` loaded every       the top's active settings change only at a start and one
cycle                               cycle before the tile samples them, so every evaluation
                                    sees the same value
tile, ``col_eval`` stuck at 1 in    the sequencer raises ``col_swath_start`` only with
the settings load                   ``col_eval``
top, extra line-buffer read         it reads the same word as the prefetch, which is not
while no column arrives             written in between
top, ``swap_pending`` loses its     a swap ends about 40 cycles after its boundary and a
hold                                block lasts at least 64, so no block start finds the
                                    engine busy
top, write data captured in every   the fabric cannot change the write data during an access
cycle but the accept                at the specified clocks
top, beat counter bit 1 inverted    the counter is only compared with zero, and the beats
                                    stay in the same cycles
==================================  ==========================================================

2.1 Release 1.1
---------------

Release 1.1's testbench patch (``eco/rec_high/bench.patch``) adds
``REC_HIGH`` to the counter reads of every run and checks it against what
the sink allowed. With ``rec_ready`` always high the FIFO never holds two
records, so ``REC_HIGH`` must read 1 after a case with records. With
``rec_ready`` held low until the block is idle it must read
min(received, 265) (269 from release 1.6, section 2.5): ``backpressure`` gains a held burst (220) and a held
storm (265, with 300 received). The burst with a stall must reach its
exact peak of 203, and reads during the stream must never fall nor exceed
the final value. ``regs`` checks the reset value, an ignored write and
the OKAY at 0x044 (the unmapped checks move to 0x048), and
``reset_compute`` the ERROR during a compute reset and the zero after it.
``backpressure`` now simulates 76 us, twice as long as before.

All twelve runs pass on the patched RTL and every one fails on release
1.0's RTL, where each access to 0x044 ends with ERROR. Coverage and the
mutant run on the patched copy give the release's figures (lines 100%,
branches 99.7%, 30 of 30 and 16 of 20 mutants, the same four surviving
control mutants). No sampled mutant fell in the new logic, so nine were
made by hand and eight were caught. The one that survives leaves the SRAM
read in flight out of the occupancy. A read is made only in a cycle with
no write, so the occupancy never rises while a read is in flight and the
peak never includes one. The mutant differs only at the edge after a
clear at start while a backlog drains, which the ports do not pin down.

A read that meets an update of ``REC_HIGH`` at one edge is checked cycle
by cycle in ``backpressure``'s two burst cases, where ``REC_HIGH`` rises
at every edge for about 200 cycles. The bench models ``REC_HIGH`` edge by
edge from the records' nominal entry edges and the transfers at
``rec_*``, works out the compute edge at which each read takes its data,
and requires the value before that edge's update (interface description,
section 5). Each case must see at least one such read, and the two cases
see 12 of 88 timed reads. A mutant whose read returns the value after the
update passes the earlier checks and fails this one, at exactly those 12
reads. The edge at which a read takes its data is not given by the
interface description, so the bench takes it from release 1.0's crossing
(launch at the second ``hclk`` edge after the address phase, data at the
fourth ``clk`` edge after the launch). From the ports, a read of the value
after the update looks the same as a crossing one edge slower, so the
check rests on that constant. The model is used only while every record
enters the FIFO at its nominal edge, and not after a flush record. The
order of a clear by ``RUN`` and an update is not checked, because the
clear's edge is not seen at the ports.

2.2 Release 1.3
---------------

Release 1.3's testbench patch (``eco/rec_stall/bench.patch``) checks
``STATUS.REC_STALL`` in every run. A case whose ``REC_HIGH`` stays below
256 never filled the SRAM, so the FIFO refused no record and every
``STATUS`` read must show the flag clear. This covers every case with
``rec_ready`` always high. Once read as 1 the flag must stay 1 until the
next start, a start must clear it, and a held sink that receives more than
265 records must leave it set.

``extreme`` gains two passes with the sink held. Its 266th record is the
first to reach a full FIFO, at edge 923 of the stream, and every read is
timed with the crossing constants of section 2.1. A read taken at that
edge must return 0 and a read taken one edge later must return 1, and the
stream is delayed by up to five edges so that one read falls on each.
``reset_compute`` and ``reset_fabric`` set the flag with a held storm and
reset in mid-stream. The flag reads 0 after ``rst_n`` and 1 after
``hresetn``, and a read in the first cycle after each reset is checked.

A clear by ``RUN`` and a set at one edge is placed in six trials added to
``backpressure``. Each trial leaves one record waiting at a full FIFO and
raises ``rec_ready`` 0 to 5 edges before the start. The start edge is found
from ``PIX_DROP`` over pixels dropped around it and agrees with
``REC_COUNT`` and the crossing constants. ``REC_HIGH`` shows that the FIFO
takes the waiting record two edges after the first transfer, so the last
refusal falls one edge after the start in one trial, at it in one and
before it in four, and the flag must read 1, 0 and 0 respectively. Both
conclusions rest on counting a pixel or transfer sampled at the start edge
as since the start. Whether the held storm in ``backpressure`` was refused
a record is not seen at the ports, so only the flag's stickiness and
clear are checked there. The twelve runs take 428 us of simulation
together, against 321 us in release 1.1.

The three hand mutants below are made by ``make rec-stall-mutants``, which
fails unless the unmutated copy passes every run and each mutant fails one
at least. Each is caught.

==========================  ==================================================
Mutant                      Runs that fail
==========================  ==================================================
set term removed            ``backpressure``, ``extreme``, ``reset_compute``,
                            ``reset_fabric``
clear by ``RUN`` removed    ``backpressure``, ``extreme``
set wins over the clear     ``backpressure``, at the trial whose last refusal
                            falls on the start edge
==========================  ==================================================

The sign-off run of the ECO'd top (run lagoon_ddc-13) runs coverage,
gate-level simulation and the command's random mutants on the patched
copy: lines 100%, branches 99.67%, 30 of 30 and 16 of 20 control mutants,
and gate-level simulation passes.


2.3 The 1.2 GHz grade
---------------------

The grade's testbench is release 1.3's, locked with its patches and
cases, and runs with ``+period_ns=0.833``. On the grade's sources, with
the ``rec_fifo`` patch, all runs pass, and coverage and mutants meet their
bars on both levels (sign-off runs of run lagoon_ddc-15). The patch adds
writes of a free queue slot that nothing reads, and a mutant confined to
them would be proved harmless by sign-off rather than caught. CI runs the
grade's ``lock``, ``design`` and ``bench`` on both configurations.

2.4 The power and area recovery
-------------------------------

The recovery's testbench is release 1.3's, locked with its patches and
cases. Its sources carry the recovery's patch (the SRAM clock gates and
the 1.2 GHz grade's ``rec_fifo`` change). Four hand mutants of the gates
(``tests/cases/lp_mutants_bad``: each gate never opens, or opens a cycle
late) must each fail a bench run, and ``make lp-mutants GRADE=lp`` kills
all four (``rec_gate_off`` by three runs, the others by up to twelve).
Scan shift opens both gates, so a gate stuck closed is seen only by the
functional runs. CI runs ``lock``, ``design`` and ``bench`` of
``ddc_tile_lp`` and ``lagoon_ddc_lp`` and the four mutants. The project's
own scripts of the recovery (``make lp-census``, ``lp-power``,
``lp-targets``) are each seen to fail on a bad input: a census whose two
modes list different cells (``make lp-census-selftest``), a limits file with a wrong SRAM fixed part
(``tests/cases/power_breakdown_bad``), a report with release 1.3's power
and a targets file with a tile hold-cell limit of 100
(``tests/cases/lp_targets_bad``).

2.5 Release 1.6 repairs
-----------------------

Both grades' sources carry the repairs of the record FIFO and the fabric
side (``flow/repair/fifo.patch`` and ``bus.patch``), and their testbench
carries ``flow/repair/bench.patch`` on top of release 1.3's patches. The
release patches themselves are unchanged, since releases 1.1 and 1.3 keep
the old FIFO and crossing. The new tests are listed below, each with the
message it gives on the unrepaired sources.

==================  ====================================================  ==============================================
Run                 Test                                                  Unrepaired sources
==================  ====================================================  ==============================================
``backpressure``    S3 burst: no record lost, and no output gap of more   ``rec_valid`` low with ``rec_ready`` high for
                    than two cycles while records are due                 193 cycles from edge 1213
``backpressure``    ``short_stall``: tile 0 at one record a cycle, sink   output low for 238 cycles, then 793 records
                    held 20 cycles from column 200 of line 2; at most     lost, more than the 20 held back
                    the 20 records held back may be lost
``backpressure``    ``sparse_stall``: lanes 0, 2, 4 and 6 at about 18%    233 records lost, 12 held back, none allowed
                    (0.7 records a cycle, fixed seed), first with the
                    sink always ready, then with one 20-cycle stall;
                    nothing may be lost
``reset_fabric``    a write cut by ``hresetn`` 0.30 to 7.98 ns after its  a bank word reads 2d2ddddd, neither the old
                    address phase (13 times, bank word and ``NOISE``),    11112222 nor the written c3c30000 (26 errors)
                    master drops its data at the reset; old or written
                    value
``reset_compute``   ``hresetn`` released 400 cycles after ``rst_n``,      ERROR at edges 1, 2 and 3 (6 errors)
                    ``NOISE`` written at the first, second and third
                    ``hclk`` edge after; OKAY and performed
==================  ====================================================  ==============================================

Four checks of release 1.1's and 1.3's patches are restated from the new
rules. The FIFO's capacity is 269 records. ``REC_STALL`` may read 1 only
where the ports show that a refusal was possible (at least 256 records due
at once, or a record due while the flop queue and output register may
have been full), and a lost record of a single-tile stream must leave it
set. The stall trials find the waiting record taken 259 edges after the
first transfer from a full FIFO (256 reads, the last one landing, one tail
move, then the take) and place the drain to match. Writes launch at the
third ``hclk`` edge after the address phase (``WRITE_LAUNCH_HCLK``), and
the aimed reads of ``extreme`` search ten delays, which span more than two
``hclk`` periods. Each restated check was seen to fail on a hand-made bad
design (a tail counted full at three, a tail write that beats the SRAM
read, writes launched at the second edge, a read one ``clk`` edge slower).
All twelve runs pass on both grades' repaired sources in 6.4 s of
simulation. Coverage of the repaired top is 100% of lines and 99.7% of
branches, with no miss in ``rec_fifo``, ``ahb_slave`` or ``reg_bridge``.

3 Project scripts
=================

The checks that the sign-off command does not make are covered by the
project's own scripts (``make checks``): a scan shift simulation through
every chain, a four-state Icarus simulation in which no control output is
unknown after reset, flat timing across the hierarchy, and the level
targets (SLVT share, tile utilization and aspect, channel widths, row
orientation). Each is seen to fail on a bad input kept in
``tests/cases/*_bad/`` (``make checks-selftest``).
