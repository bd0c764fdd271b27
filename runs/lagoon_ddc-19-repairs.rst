.. ===========================================================================
.. lagoon_ddc-19-repairs.rst : record FIFO and fabric-side repairs, both grades
.. ===========================================================================

==========================================================================
lagoon_ddc run 19: record FIFO and fabric-side repairs of both grades
==========================================================================

Three faults were found at the ports of ``lagoon_ddc`` on the sources that
release 1.3, the 1.2 GHz grade (release 1.4) and the recovery (release
1.5) share. The repairs are patches that both grades' sources take after
their own (``flow/repair``), and both grades were laid out again by their
own targets and signed off. The tiles' sources are unchanged.

1 Causes and repairs
====================

The record FIFO made an SRAM read only in a cycle with no write. After a
sink stall, every arriving record went to the SRAM, so at one record a
cycle no read was ever made, the flop queue ran dry and ``rec_valid``
stayed low for 238 cycles with ``rec_ready`` high until the SRAM was
full. From then on the port alternated write and read at 0.5 a cycle and
the merge tree lost about one record in two (793 of one swath). The
repaired FIFO reads the SRAM whenever its queue has room, and records that
arrive meanwhile wait in a four-entry tail, which writes to the SRAM in a
cycle with no read and moves straight into the queue once the SRAM is
empty. The tail alone costs 256 flops and four clock gates. A first idea,
reads first with no tail, would have refused M3 in every read cycle; at
one record a cycle the merge queues then fill within a few cycles, and it
lost two records of the second review's S3 burst.

The fabric side took ``hwdata`` at the launch, one ``hclk`` edge after the
first data-phase edge, while its synchronized reset lagged ``hresetn`` by
two or three edges. A master reset in between had already dropped its
data, and the slave launched the write with the bus contents. A write now
takes ``hwdata`` at the first data-phase edge and launches two edges
later, when the synchronized reset shows ``hresetn`` as it was at the
capture. Reads launch as before, and a write takes one wait state more.

A compute reset raises the reset flag until the fabric side acknowledges
it, and the fabric reset held that acknowledge low. With ``rst_n``
released first, the stale flag ended the first three transfers after
``hresetn`` rose with ERROR. The acknowledge now follows the flag in a
fabric reset too. The compute side raises the flag in its reset whatever
its old acknowledge, since flag and acknowledge would otherwise keep each
other unknown from power-up in the four-state simulation. The window after
``rst_n`` rises in which an access ends with ERROR stays, until the
compute side lowers the flag: an address phase sampled less than 35.1 ns
after ``rst_n`` rises can end with ERROR (specification, section 9.3). This
record first gave three compute cycles (2.67 ns) after a reset of 16
cycles or more and four ``hclk`` edges (13.8 ns) after a shorter one.
Neither holds where an access completes as the reset begins, whose
acknowledge delays the flag, and the fourth ``hclk`` edge falls 12 to 16
ns after the rise, so the bound was replaced after the run by the
sum of the worst steps of the flag's handshake.

The standalone stall probes of the repaired FIFO (a throwaway unit bench
with a three-record upstream) gave the figures below, with no output gap
while records were held and ``rec_ready`` was high.

==========================  ========  ========  ===============  ========
Stream                      Stall     Lost      Refused cycles   Peak
==========================  ========  ========  ===============  ========
1 record a cycle            20        8         11               21
1 record a cycle, 216       12        0         3                13
0.7 a cycle                 20        0         4                17
0.9 a cycle                 30        17        21               31
1 record a cycle            40        28        31               41
==========================  ========  ========  ===============  ========

A stall of n cycles at one record a cycle costs about n - 12 records: 13
wait in the flops, and the rest pass through the SRAM while the tail and
the merge queues take the arriving records.

2 The build
===========

Both grades were built in one build folder from clones of the main
branch, each step with its pinned thread count as ``make signoff-lp`` and
``make signoff-1200`` give it, the two grades side by side (up to 24
threads on 15 cores).

========================================  ===========  ==========================================
Step                                      Commit       Outcome
========================================  ===========  ==========================================
both tiles' flows and views               1ecee9f      49 and 62 minutes, side by side; tile
                                                       inputs equal the repaired commits'
both ``make`` targets                     3e6a424      both tops' flows (88 minutes each); both
                                                       tile sign-off runs failed ``bench``, which
                                                       still held release 1.3's checks, so the
                                                       tops' sign-off did not run
both targets again                        87c5016      no flow stage made again; both tiles
                                                       SIGNOFF PASS; ``lagoon_ddc_1200`` SIGNOFF
                                                       PASS and every later step passed;
                                                       ``lagoon_ddc_lp`` failed ``electrical``
                                                       (section 3)
``make signoff-lp`` again                 2e54a16      the recovery's top ECO stage made again
                                                       with the mended script; sign-off failed
                                                       ``electrical`` at TT (section 3)
``make signoff-lp`` again                 5e17506      stopped: the tile flow began again
                                                       (section 3)
the top's ECO and later steps             4b59952      by their own targets; SIGNOFF PASS
========================================  ===========  ==========================================

The tiles' flow, synthesis included, gave the databases of releases 1.4
and 1.5 again: setup, hold, cell area and cells are equal. Their sign-off
power differs (2.144 against 2.209 mW at 1.2 GHz, 1.995 against 2.100 mW
at 1.125 GHz), because the power window is the workload run's stream,
which starts later now that writes take one more wait state.

3 The recovery's top ECO
========================

The first sign-off of ``lagoon_ddc_lp`` passed every check but
``electrical``:

::

   fail slew/func/SS: 1 pins over; worst u_tile_0/scan_in[1] 0.1742 ns (at most 0.09)
   fail slew/func/TT: 5 pins over; worst u_tile_0/scan_in[1] 0.1659 ns (at most 0.06),
        u_tile_4/coef_ld_data[2] 0.0648 ns (at most 0.06)
   fail slew/func/FF: 2 pins over; worst u_tile_0/scan_in[1] 0.1618 ns (at most 0.06),
        u_tile_4/coef_ld_data[2] 0.06056 ns (at most 0.06)

Before the ECO, ``u_tile_0/scan_in[1]`` was driven by a BUFx3 (``wire8688``,
at 124 um) from a BUFx16f at 277 um. The ECO's setup repair found this
pin worst (-3.6 ps on global routes) and removed ``wire8688``, which left
the BUFx16f driving 240 um into the pin; no slew repair followed it. The
other pin was over its limit on the routed top before the ECO already.
The ECO's swap to LVT of the cells driving such pins took the instance
from the violator report, which names the load (here the tile), so it
never swapped a driver, and global routes read the net below the limit,
so ``repair_design`` left it.

The ECO script was mended at 2e54a16: setup repair runs with
``-skip_buffer_removal`` and is followed by another ``repair_design``, the
violator report's pins are followed to their nets' drivers, and a buffer
that still drives a pin over its limit on the extraction becomes a
BUFx16f. In the second ECO the driver of ``u_tile_4/coef_ld_data[2]``
became LVT with the other swaps (9 against 8), after which the extraction
read no slew violation, so no buffer was sized up:

::

   [INFO FLW-0948] After 9 swaps to LVT: worst setup 7.2 ps, worst hold -0.4 ps, 0 slew and 0 capacitance violations.
   [INFO FLW-0965] Sized up 0 of 0 drivers of pins over their slew limit on the extraction.
   [INFO FLW-0966] After setup repair: 0 slew and 0 capacitance violations.
   [INFO FLW-0940] ECO detailed_route completed in attempt 2.

The script change of 2e54a16 left four tile inputs over the 60 ps limit
at TT, which the ECO did not load (63 to 64 ps, ``u_tile_4/coef_ld_data``
bits 11 and 17 the worst), while SS and FF passed. At 5e17506 the ECO
loads the typical corner too, and then read four violations on the routed
top, of which the LVT swaps of their drivers cleared one and three
drivers were sized up to BUFx16f. That first attempt stopped with
EST-0104 in ``repair_design``, because the drivers were resized after the
global-route estimate; at 4b59952 they are resized ahead of it:

::

   [INFO FLW-0931] Routed top: worst setup -11.0 ps, worst hold -0.4 ps, setup TNS -11.0 ps, 4 slew and 0 capacitance violations.
   [INFO FLW-0948] After 12 swaps to LVT: worst setup 7.2 ps, worst hold -0.4 ps, 3 slew and 0 capacitance violations.
   [INFO FLW-0965] Sized up 3 of 3 drivers of pins over their slew limit on the extraction.
   [INFO FLW-0936] After repair_design: 0 slew and 0 capacitance violations.
   [INFO FLW-0930] ECO changed 124 cells net, rerouting 254 nets.
   [INFO FLW-0940] ECO detailed_route completed in attempt 2.

At 5e17506 the tile's flow also began again from synthesis in ``make
signoff-lp``, although no stage hash of the tile had changed; the cause
was not found. It was stopped after six minutes, in global routing,
before it reached the tile's ECO results and views, which sign-off and
the top read and which were left as made at 1ecee9f. The recovery's top
ECO, its sign-off and the later checks were then run by their own
targets (``make GRADE=lp grade-top-eco``, ``grade-top-signoff``,
``grade-flat-timing`` and the rest of the steps of ``make signoff-lp``).

4 Results
=========

The tops' sign-off figures are listed below, with the release before
each in parentheses.

======================  ==========================  ==========================
Figure                  ``lagoon_ddc_1200``         ``lagoon_ddc_lp``
======================  ==========================  ==========================
Setup SS / hold FF      +3.3 / +7.2 ps              +5.4 / +8.6 ps
                        (+2.4 / +0.3)               (+1.2 / +8.1)
Cells at synthesis      21,109 (20,207)             21,066 (20,226)
Cell area (um2)         4,356.2 (4,246.0)           4,249.5 (4,087.1)
Power at TT             93.75 mW (94.15)            83.73 mW (84.27)
IR drop                 1.64%                       1.52% (1.58%)
Coverage, mutants       100% / 99.7%, 30 and 16     100% / 99.7%, 30 and 16
Sign-off                PASS, 28 passed             PASS, 28 passed
======================  ==========================  ==========================

The four surviving control mutants are the four listed in the
verification notes, section 2. The 1.2 GHz grade's flat timing passes at
15,136 crossing checks with every view within 5 ps, and its scan, spare,
clock and port-hold steps and its 15 hand-off views pass. The recovery's
own steps are in section 5.

5 The recovery's own steps
==========================

``make lp-targets`` meets all 21 of the recovery's targets, and its
self-tests, the hold census and the power breakdown pass:

::

   lagoon_ddc  hold cells                      1,409 <=        2,024  pass
   lagoon_ddc  setup at SS, func, ps             5.4 >=          0.2  pass
   lagoon_ddc  hold at FF, func, ps              8.6 >=          6.7  pass
   lagoon_ddc  flat hold at FF, func, ps         8.6 >=          6.7  pass
   lp-targets: all 21 targets met

The top's scan simulation passes (17 chains of 104 to 1,598 flops), its
SLVT share is 0.0%, flat timing passes at 15,168 crossing checks with
every view within 5 ps, and the 15 hand-off views are written.
``signoff run --release`` passes on ``ddc_tile_lp`` (28 passed) and
``lagoon_ddc_lp`` (30) at 4b59952, and on ``ddc_tile_1200`` (28) and
``lagoon_ddc_1200`` (30) at 2e54a16.

6 Not run or open
=================

* No ``make signoff-lp`` or ``make signoff-1200`` from an empty folder at
  one commit passed for this release (section 2).
* ``make lp-released-unchanged`` was not run, since release 1.4's build
  folder is not on this machine.
* The cause of the tile flow's restart at 5e17506 is not known.

