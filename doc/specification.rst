.. ===========================================================================
.. specification.rst : Lagoon-DDC functional and physical specification
.. ===========================================================================

=====================================
Lagoon-DDC specification
=====================================

1 Design
========

Lagoon-DDC is the die-to-database adaptive defect comparator of one sensor
quadrant. It compares the measured image of a mask with the resampled
database (reference) image. Eight identical tiles (``ddc_tile``) each own a
512-column strip of the swath and take one pixel per cycle, so the block
takes eight pixels per cycle of the 889 ps compute clock, 9.0 Gpixel/s.

Each tile filters a 3x3 window of the reference image with an adaptive
kernel of ``TAPS`` signed coefficients, subtracts the filtered value from
the measured pixel, adapts the kernel by delayed LMS, and emits a defect
record where the residual exceeds a programmed multiple of the local noise.
The top level (``lagoon_ddc``) registers the pixel lanes, keeps three image
lines of each strip in a line buffer, swaps kernels between the tiles and a
coefficient bank at every 64-column block, merges the records of the eight
tiles into one FIFO and serves the AHB-Lite registers.

``TAPS`` is 9. It is set in ``ddc_pkg`` and is never overridden at an
instance. Trial synthesis (section 13) records the cell counts behind this
choice.

The RTL is frozen at commit dddb811. A later change to it needs a reason
from a report, a review finding or a failing test, named in its commit.
The changes since the freeze are listed below.

=========================  ===================================================  ==========================================
Unit                       Change                                               Reason
=========================  ===================================================  ==========================================
``rec_merge``,             Each merge stage appends the input it served as a    sign-off rtl check of the routed top (run
``merge_stage``            new top bit of its output (M1 bit 61, M2 bit 62,     lagoon_ddc-07): synthesis made the stored
                           M3 bit 63), so the tile number is formed where it    constant tile bits 61 to 63 constants or
                           varies and no queue stores a constant bit.           merged them, and 7 registers differed
                           Function at the ports is unchanged.
=========================  ===================================================  ==========================================

Release 1.1 changes the function as an ECO on release 1.0's routed top,
and the frozen RTL stays as it is. Its RTL, model and testbench changes
are patches to a copy of the sources, listed below.

=========================  ===================================================  ==========================================
Unit                       Change (release 1.1)                                 Reason
=========================  ===================================================  ==========================================
``rec_fifo``               Gives its occupancy from its own registers: flop     high-water mark of the record FIFO asked
                           queue, SRAM spill, SRAM read in flight and output    for by chip integration, to size the
                           register (``held_count``, 9 bits, registered).       fabric's drain of the records
``reg_file``               ``REC_HIGH`` at 0x044, the largest occupancy since
                           the start (section 7.2).
``ahb_slave``              0x044 is decoded as mapped and answers OKAY.
=========================  ===================================================  ==========================================

Release 1.3 changes the function as a metal-only ECO on release 1.2's
routed top, made from spare cells (section 14). Its RTL and testbench
changes are patches applied after release 1.1's, listed below.

=========================  ===================================================  ==========================================
Unit                       Change (release 1.3)                                 Reason
=========================  ===================================================  ==========================================
``lagoon_ddc``             ``record_stalled`` = ``merged_valid &&               tells records dropped in the merge tree
                           !merged_ready``, to the register file.               after the record sink held the FIFO back
                                                                                from drops of two tiles' records meeting
``reg_file``               ``STATUS.REC_STALL`` (bit 2), set by
                           ``record_stalled``, cleared at start with the
                           counters (section 7.2).
=========================  ===================================================  ==========================================

The 1.2 GHz grade (section 15) is built from release 1.3's sources with
one patch of its own, applied after release 1.3's and listed below. The
function at the ports is unchanged.

=========================  ===================================================  ==========================================
Unit                       Change (1.2 GHz grade)                               Reason
=========================  ===================================================  ==========================================
``rec_fifo``               The queue's write step and count are formed for a    the grade's top after the tree at 833 ps
                           free and a held output register, and ``out_free``    (run lagoon_ddc-14): ``rec_ready`` missed
                           picks one last. The slot gates open for every        the slot gates' enable by 85.7 ps and
                           record taken into the flops, without ``rec_ready``   ``queue_write`` by 28.3 ps, through eight
                           (a record sent straight on also lands in the free    gates of pop logic behind a 445 ps port
                           slot, which nothing reads). The output               budget
                           register selects on ``queue_empty``, which equals
                           its old select whenever its gate is open.
=========================  ===================================================  ==========================================

The power and area recovery (section 16) is built from release 1.3's
sources with one patch of its own, applied after release 1.3's and listed
below. The function at the ports is unchanged.

=========================  ===================================================  ==========================================
Unit                       Change (power and area recovery)                     Reason
=========================  ===================================================  ==========================================
``rec_fifo``               The 1.2 GHz grade's change above, in the same        the recovery's top after the tree at 889
                           hunks.                                               ps, with the SRAM clock gates: synthesis
                                                                                gave ``rec_ready`` seven stages to the
                                                                                slot gates' enable (four in release
                                                                                1.3), which missed by 47.7 ps
``rec_ram``, ``coef_ram``  The macro's clock passes a ``clock_gate`` enabled    power breakdown of release 1.3 (section
                           by the wrapper's access enable, with ``scan_en``     16.2): each macro's clock pin costs about
                           as its test enable (new wrapper port                 3.2 mW at TT in every cycle, and the
                           ``test_enable``). A cycle without access leaves the  workload accesses the record spill SRAM
                           macro unclocked, so its read port keeps its last     in none of its cycles and the coefficient
                           word.                                                SRAM in 21.8%
``rec_fifo``,              Pass ``scan_en`` to the wrappers' ``test_enable``.
``coef_ctrl``
=========================  ===================================================  ==========================================

The ports, registers and the outcome of requests that meet on one resource
are given in the Lagoon-DDC interface description. Numbers in
this document are normative unless marked as estimates.

2 Pixel stream and evaluation order
===================================

2.1 Lanes and marks
-------------------

The pixel stream carries eight lanes in every cycle in which ``pix_valid``
is high. Lane k goes to tile k. The marks ``pix_line_start`` and
``pix_swath_start`` are common to all lanes and qualify the pixel of the
same cycle, and are ignored while ``pix_valid`` is low. A line holds
exactly 512 pixels per lane. Its first pixel
carries ``pix_line_start``. The first pixel of a swath carries both marks.
A swath holds one or more lines. There is no backpressure.

Pixel positions are named by line y within the swath (0 upward) and column
x within the strip (0 to 511). Line y-1 lies above line y (north).

2.2 Acceptance and framing
--------------------------

A pixel cycle is accepted only while the block is ``READY`` and in step
with the stream. After ``READY`` rises, and after a framing error, the
first accepted pixel is one that carries both marks. Every other pixel
cycle is dropped and counted in ``PIX_DROP`` (one count per cycle).

The framing rules below apply to accepted pixels, with x the column that
the next pixel would take.

======================================================  =====================
Next pixel                                               Outcome
======================================================  =====================
``pix_line_start`` with x = 0                            new line
both marks with x = 0                                    new swath
``pix_line_start`` with x other than 0 (short line)      framing error
no ``pix_line_start`` with x = 0 after a full line       framing error
``pix_swath_start`` without ``pix_line_start``           framing error
======================================================  =====================

On a framing error the line in progress is abandoned and no further window
of it is evaluated. A line whose 512 pixels have all arrived is complete,
so its column-511 evaluation is still issued when the next pixel is a
framing error (a long line), and a short line gets none. ``FRAME_ERR`` counts
the event. The offending pixel is dropped and counted, except that a pixel
carrying both marks starts a new swath at once. Pixels are dropped and
counted until the next pixel that carries both marks. The swath that then
starts is treated as the first swath after a start (section 2.3).

2.3 Evaluation order
--------------------

An accepted pixel at line y and column x, with x from 1 to 511, triggers
the evaluation of the window centred at (y-1, x-1) in the cycle in which
it is accepted. Column 0 triggers none of its own. The centre (y-1, 511) is
evaluated in the cycle after pixel (y, 511) is accepted, whatever arrives
in that cycle. A tile therefore evaluates at most one window per cycle.

The first line of a swath evaluates the last line of the previous swath
(centre lines y_last of that swath), with that swath's settings and its
bottom row replicated. In the first swath after a start or after a framing
error, the first line evaluates nothing.

Clearing ``RUN`` flushes the last stored line (section 6.3).

2.4 Window and edge replication
-------------------------------

The window of centre (y, x) holds the reference pixels at lines y-1, y, y+1
and columns x-1, x, x+1. A column outside the strip (x-1 < 0 or x+1 > 511)
is replaced by the centre column. The top row is replaced by the centre row
when y is the first line of its swath. The bottom row is replaced by the
centre row when the window is evaluated by the first line of the next swath
or by a flush. Strips are independent: a tile never sees its neighbour's
columns.

The taps are numbered as below, with (row, column) offsets from the
centre. Tap i is used when i < ``TAPS``, so ``TAPS`` = 5 gives the cross and
9 the full window.

===  ==========  ===  ==========  ===  ==========
Tap  Offset      Tap  Offset      Tap  Offset
===  ==========  ===  ==========  ===  ==========
0    (0, 0)      3    (-1, 0)     6    (-1, +1)
1    (0, -1)     4    (+1, 0)     7    (+1, -1)
2    (0, +1)     5    (-1, -1)    8    (+1, +1)
===  ==========  ===  ==========  ===  ==========

3 Filter and residual
=====================

Reference and measured pixels are 10-bit unsigned. Coefficients c_i are
16-bit two's complement in Q2.14 (value c_i / 16384, range -2 to
1.99994). With p_i the reference pixel at tap i and m the measured pixel at
the centre, the residual is

.. code-block:: text

   acc = m * 2^14 - sum(c_i * p_i, i < TAPS) + 2^13        (exact, 31 bits)
   r   = sat12(floor(acc / 2^14))                          (-2048 .. 2047)

where sat12 clamps to the 12-bit two's-complement range. This is the
residual m - f rounded half up to an integer number of pixel units.

4 Kernel adaptation
===================

4.1 Update rule
---------------

The quantized error is the residual rounded half up to its upper six bits:

.. code-block:: text

   e = min(floor((r + 32) / 64), 31)                       (-32 .. 31)

Each valid evaluation n with the active ``ADAPT_EN`` set updates every tap:

.. code-block:: text

   d_i = e * p_i                                           (-32736 .. 31713)
   c_i = sat16(c_i + floor(d_i / 2^STEP))

where ``STEP`` (0 to 15) is the active setting of the evaluation, p_i is
the same tap pixel that the evaluation used, and sat16 clamps to the 16-bit
two's-complement range. The update is written to the kernel set that holds
the block of the evaluation's centre.

4.2 Delay
---------

The update of an evaluation issued in cycle t is first used by the
evaluation issued in cycle t+7, and by every later one of the same block.
An evaluation issued in cycle t+1 to t+6 does not see it. The delay counts
cycles, not evaluations, so it is seven cycles whether or not pixels
arrive in between. Updates of one block's evaluations apply in issue order.

5 Detector and defect record
============================

5.1 Gradient
------------

The gradient magnitude is taken from the Sobel operators on the reference
window, after edge replication, with w(row, column) the window pixel:

.. code-block:: text

   gx = (w(-1,+1) + 2 w(0,+1) + w(+1,+1)) - (w(-1,-1) + 2 w(0,-1) + w(+1,-1))
   gy = (w(+1,-1) + 2 w(+1,0) + w(+1,+1)) - (w(-1,-1) + 2 w(-1,0) + w(-1,+1))
   g  = |gx| + |gy|                                         (0 .. 8184)

The gradient always uses the full 3x3 window, whatever ``TAPS`` is.

5.2 Running mean
----------------

Each tile keeps the running mean of the residual magnitude with weight
1/16, held as M in units of 1/16 pixel (16 bits unsigned):

.. code-block:: text

   M_n = M_(n-1) + |r_n| - floor(M_(n-1) / 16)

M is cleared when ``RUN`` is set. The noise of evaluation n uses M_(n-2),
the mean as it stood after evaluation n-2 of the same tile, so that the
product below has a full cycle. M_(-1) and M_(-2) are zero.

5.3 Noise and threshold
-----------------------

``GRAD_GAIN`` is an unsigned 2.6 number (G / 64) and ``THRESH`` an unsigned
4.4 number (T / 16). Both are the active settings of the evaluation.

.. code-block:: text

   noise16 = M_(n-2) + floor(G * g / 4)                     (1/16 pixel, 20 bits)
   defect  = 256 * |r_n| > T * noise16

The magnitude of r = -2048 is 2048. A defect emits one record.

5.4 Record
----------

The record is 64 bits. The tile supplies bits 60 to 0, and the record merge
adds the tile number.

=======  =========  ========================================================
Bits     Field      Content
=======  =========  ========================================================
63:61    tile       tile number k
60:52    column     centre column x
51:36    line       centre line y within its swath, modulo 2^16
35:28    swath      swath number, modulo 256 (see below)
27:16    residual   r, 12-bit two's complement
15:0     noise      min(noise16, 65535)
=======  =========  ========================================================

The swath number counts, from 0 at the start, the swaths whose first
centre line has been evaluated. A swath counts from the first evaluation
of its first centre line, and the record of that evaluation carries the
new number. A swath whose first line is lost to a framing error does
not count.

6 Kernel blocks and swaps
=========================

6.1 Blocks and sets
-------------------

Each strip is divided into eight blocks of 64 columns (block b holds
columns 64b to 64b+63). Each tile and block owns one kernel, held in word
8k + b of the coefficient bank. A tile holds two kernel sets. The running
set holds the kernel of the block being evaluated and the standby set holds
the next block's. The sets exchange roles at the first evaluation of every
block, including block 0 at each new line. They keep their roles at the
first evaluation after a kernel load (start or framing recovery).

6.2 Swap schedule
-----------------

After the first evaluation of block b is issued in cycle t, the last update
of block b-1 lands in the standby set by cycle t+7. The coefficient
controller then writes the standby set back to word (k, b-1) and loads
block b+1 (modulo 8) into it, tile by tile in eight slots of three cycles.
Each transfer uses the tile's 48-bit write-back link and the 48-bit load
bus, three beats for nine taps. Every swap ends about 40 cycles after the
boundary, within the 64 cycles of the shortest block. Bank words are laid
out with coefficient i in bits 16i+15 to 16i; bits above 16 x ``TAPS`` are
written as zero.

6.3 Start, stop and flush
-------------------------

Setting ``RUN`` while ``IDLE`` clears ``PIX_DROP``, ``FRAME_ERR``,
``REC_DROPk``, ``REC_COUNT`` and, from release 1.1, ``REC_HIGH``, copies the pending settings to the active
ones, clears every tile's running mean, and loads every tile's running set
with block 0 and its standby set with block 1. ``READY`` then rises.
Pixels that arrive before ``READY`` are dropped and counted.

Clearing ``RUN`` while ``READY`` stops the block:

* If the stream stands at a line boundary and at least one complete line of
  the current swath is stored but not yet evaluated, that line is flushed.
  Its windows are evaluated at one column per cycle, from column 0 to 511,
  with the bottom row replicated and with kernel swaps as on a normal line.
  The flush starts as soon as ``RUN`` has been seen clear and eight cycles
  have passed without an evaluation. Its first evaluation (column 0) is
  issued in the third cycle after ``RUN`` is cleared or in the tenth cycle
  after the last evaluation of the stream, whichever is later.
* If ``RUN`` is cleared in mid-line, while waiting for a swath mark, or
  with no complete line stored, nothing is flushed, as after a framing
  error.

The controller then lets the updates drain, writes both sets of every tile
back to their bank words, and raises ``IDLE``. A bank word written by AHB
while idle is therefore what the next start loads.

The write-back starts no earlier than the eleventh cycle after the last
evaluation, and only once any swap or framing recovery has ended. It takes
16 slots of three cycles, the bank write of the last slot follows its
request by six cycles, and ``IDLE`` rises 53 cycles after the write-back
starts. The resulting times are listed below.

========================================================  =====================================
Stop                                                      ``IDLE`` rises
========================================================  =====================================
with a flush                                              64 cycles after the flush's last
                                                          evaluation (column 511)
without a flush                                           at most 88 cycles after ``RUN`` is
                                                          cleared
without a flush, ``RUN`` cleared during a framing         at most 191 cycles after ``RUN`` is
recovery (section 6.4)                                    cleared
========================================================  =====================================

The longest stop without a flush follows the first evaluation of a block,
which starts a swap that the write-back must wait for. A framing recovery
adds its own write-back and load of every tile ahead of the stop's
write-back.

6.4 Framing recovery
--------------------

After a framing error the swap in flight completes, updates drain, both
sets of every tile are written back, and blocks 0 and 1 are loaded again
during the first line of the next swath. That line evaluates nothing
(section 2.3), so evaluation resumes with the kernels as they were written
back.

7 Record path
=============

7.1 Merge tree
--------------

The records of the eight tiles are merged by a balanced tree of 2:1 merge
stages: M1 joins tiles 2j and 2j+1, M2 joins pairs of M1 outputs and M3
joins the two halves. Each merge stage has a two-entry queue on each input
and an output register, and appends the input that it served as the top
bit of its output, so that M1 forms bit 61 of the tile number, M2 bit 62
and M3 bit 63. A record that finds both queues of its stage empty
and the output register free passes to the output register at the next
edge, so a lone record from any tile takes exactly three cycles through
the tree. When both inputs offer a record, a queued one or one arriving
at an empty queue, the input that was not served last is served first.
After a compute reset, each stage serves input 1 first (tile 2j+1 at M1),
because it counts input 0 as served last until it serves a record. A
queue counts as full at two entries, even in a cycle in which it is
served. M2 and M3 hold the output register of the stage before them while
their own queue is full, so records are lost only at the M1 inputs, where
the tiles' records have no backpressure. A record that arrives there at a
full queue is dropped and counted in ``REC_DROPk`` of its tile. Records of
one tile keep their order.

7.2 Record FIFO
---------------

The record FIFO holds an output register, an eight-entry flop queue, the
256x64 SRAM and a four-entry tail of flops. Records leave in the order
they entered. The output register loads whenever it is empty, whatever
``rec_ready`` is, and a record leaves it when ``rec_valid`` and
``rec_ready`` are both high. A record from M3 goes to the queue, or
straight to the output register, while the SRAM, the tail and the SRAM
read in flight are all empty and the queue is not full. Otherwise it goes
to the tail.

The SRAM has one port. A read is made whenever the SRAM holds records and
the queue has room for it and for the read in flight, and it takes
priority over a write. The tail writes its oldest record to the SRAM in a
cycle with no read, while the SRAM holds records or the queue is full.
Once the SRAM is empty and its last read has landed in the queue, the tail
moves into the queue directly, one record per cycle. The output register
therefore waits on the SRAM for its read latency of two cycles at most,
and records pass at one per cycle whenever the SRAM is empty.

The FIFO takes no record from M3 while the tail is full, and the merge
queues then fill. The tail fills when the SRAM is full, and also while the
SRAM is read back with records still arriving, because a record that
passes through the SRAM costs a write and a read of its one port. A sink
stall of n cycles with a record arriving every cycle therefore costs at
most the n records that it held back: 13 wait in the flops, the rest are
read back from the SRAM while the tail and the merge queues take the
arriving records, and the FIFO then takes one record per cycle again.
While the SRAM holds records, every record that the sink takes costs a
read in a cycle in which the tail cannot write. With a record arriving
every cycle, the FIFO therefore refuses about as many records as the sink
takes, or as many as outrun the sink if that is fewer, and its SRAM fills
only while the sink takes fewer than one record in two cycles.

From release 1.1 the FIFO reports its occupancy. This counts the records
in the queue, in the SRAM, in an SRAM read in flight, in the tail and in
the output register, at most 269 in all. Its largest value since the
start is kept in ``REC_HIGH`` (Lagoon-DDC interface description, section
4.2).

From release 1.3 a record that M3 offers and the FIFO does not take sets
the sticky flag ``STATUS.REC_STALL``, which a start clears (Lagoon-DDC
interface description, section 4.2).

Releases 1.0 to 1.5 have no tail. Their SRAM write takes priority over a
read, the FIFO refuses a record only while the SRAM is full and holds at
most 265 records, and a stall of the sink while records keep arriving
leaves the output register empty until the SRAM is full (Lagoon-DDC
release notes, section 7).

8 Pipeline and latency
======================

The stages of one evaluation are listed below, counted in clock edges from
the edge that samples the triggering pixel at the ports (edge 1).

=====  ======================  ====================================================
Edge   Place                   Register
=====  ======================  ====================================================
1      spine, west end         pixel input register
2      spine, beside tile k    lane register in the line buffer unit
3      tile pins               window column register
4      tile                    window operand registers (cloned)
5      tile                    F1: partial products, first compressor levels
6      tile                    F2: compressor tree to two rows, m and 2^13 as rows
7      tile                    F3: carry-propagate add, saturation to 12 bits
8      tile                    threshold compare
9      tile pins               record register
10-12  spine                   merge stages M1, M2, M3
13     spine, east end         output register driving ``rec_*``
=====  ======================  ====================================================

A lone record with ``rec_ready`` high is therefore sampled by the sink 13
cycles after its triggering pixel, in every tile. The centre at column 511
has no pixel of its own and is counted from pixel (y, 511), so its
latency is 14 cycles, which meets the limit of 14. There is no spare stage.

The coefficient loop holds exactly seven registers, one per stage below.

=====  ===================================================================
Stage  Content
=====  ===================================================================
K      kernel register, running set read by F1
F1     partial products of the coefficient-pixel products, first levels
F2     compressor tree to two rows, with m and 2^13 entered as rows
F3     carry-propagate add and saturation to 12 bits
U1     quantized error e (cloned), with the delayed window pixels
U2     update partial products e x p_i and their compressor trees
U3     carry-propagate add of each product d_i
K      power-of-two step, saturating add, choice of running or standby set
=====  ===================================================================

Every stage has a valid bit and advances every cycle. Stage registers are
clocked through clock gates enabled by the valid bits.

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

``clk`` is the compute clock (889 ps) of the tiles and of all spine logic.
``hclk`` is the 250 MHz fabric clock of the AHB slave and the fabric half
of the handshake. The two are asynchronous. In scan shift mode both run at
200 MHz with ``scan_en`` high.

9.2 Resets
----------

``rst_n`` and ``hresetn`` are active low and asynchronous at the ports.
Each passes through its own ``reset_sync``, two flops with no asynchronous
pin that synchronize both assertion and release, and is then used as a
synchronous reset, so a reset takes effect two or three cycles after its
port falls and ends two or three cycles after it rises. The clocks run
during reset. Datapath registers have no reset.

A compute reset alone clears the pipelines, kernel sets, running means,
merge queues, FIFO pointers, counters and configuration, and leaves
``IDLE`` set when it ends. The SRAM contents are kept. While it lasts, the
AHB slave answers accesses to compute-side state with ERROR. A fabric
reset alone clears the AHB slave and its request and keeps the
configuration. No port accepts a transfer while the logic behind it is in
reset. An AHB transfer whose address phase falls in the first cycle after
``hresetn`` rises is captured and performed once the slave leaves reset,
with wait states until then.

A write takes ``hwdata`` at the first edge of its data phase and raises
its request no earlier than two ``hclk`` edges later, when the
synchronized reset shows ``hresetn`` as it was at that first edge. A
fabric reset that begins before the data is taken therefore stops the
write, and one that begins later lets it complete with the data that the
master drove. The register keeps its old value or takes the written one.

9.3 The AHB crossing
--------------------

The only clock crossing is the request and acknowledge handshake between
the AHB slave and the register file (four phases). Address, write data and
direction are held stable while the request is high, and read data and
response while the acknowledge is high, so they cross as qualified data.
Only the request, the acknowledge, the reset flag and its acknowledge pass
through ``sync_cell`` synchronizers.

A compute reset sets a sticky flag that is held until the fabric side
acknowledges it. The fabric side acknowledges the flag in its own reset
too, so a compute reset that ends during a fabric reset leaves no flag
behind. The compute side raises the flag in its reset once any completed
access has closed, and after its reset only once the previous flag
handshake has closed. It accepts no request until the flag has been
acknowledged and it has then seen the request low. On the flag, the
fabric side ends an outstanding access with ERROR and drops its request,
unless the acknowledge of that access has already arrived. The acknowledge
and read data of a completed access are kept through a compute reset and
take priority over the flag. An access that ends with ERROR has therefore
never been performed, and one that ends with OKAY has.

An access to compute-side state whose address phase is sampled before
the compute side lowers the reset flag after a compute reset ends with
ERROR. The flag falls less than seven ``hclk`` cycles and eight compute
cycles (35.1 ns) after ``rst_n`` rises, whatever the length of the reset and the phase of
the two clocks, so only an address phase sampled within that time after
``rst_n`` rises can end with ERROR on that account.

The bound is the sum of the worst steps of the flag's handshake. For any reset that
its synchronizer catches, the synchronized reset has fallen by one
compute cycle after ``rst_n`` rises. The flag is raised at the next
compute edge, unless the acknowledge of an access that completed as the
reset began is still high. That acknowledge rose no later than the
synchronized reset fell, the fabric side finishes the access within three
``hclk`` cycles of its rise (two to synchronize, one to act), and the
flag is raised within four compute cycles after that (two to synchronize
the request, one to lower the acknowledge, one to raise the flag). The
fabric side acknowledges the flag within four ``hclk`` cycles of its rise
(two to synchronize, one to drop a request that is up, one to
acknowledge), and the compute side lowers it within three compute cycles
of the acknowledge (two to synchronize, one to act), and no earlier than
three compute cycles after ``rst_n`` rises. An address phase is judged
against the flag as the fabric side sees it one ``hclk`` edge later, so
one sampled before the flag falls ends with ERROR and one sampled later
does not.

Releases 1.0 to 1.5 held the flag's acknowledge low in a fabric reset and
took the write data at the launch (Lagoon-DDC release notes, section 7).

Every crossing and the asynchronous reset inputs are bounded in timing by
one compute period (889 ps).

10 Scan
=======

Every flop but the reset synchronizers' is replaced by a scan flop after
floorplan, and chains are stitched by placement. The tile has two chains
(``scan_in[1:0]`` to ``scan_out[1:0]``). The top has sixteen compute chains,
chain j entering chain (j mod 2) of tile floor(j/2) from ``scan_in[j]``
and continuing through a top-level segment to ``scan_out[j]``, and one
fabric chain (``scan_in[16]`` to ``scan_out[16]``). A
chain holds one clock domain and never ends on a synchronizer's first
stage. Clock gates are ASAP7 ICG cells with ``SE`` tied to ``scan_en``. In
the RTL the scan ports exist and the outputs are tied low.

11 Memories
===========

The ten SRAMs are the platform's fakeram views, behind the wrappers
``lb_ram``, ``coef_ram`` and ``rec_ram``. Each has one port that reads or
writes one word per cycle, with the read data registered at the clock edge
after the address. The read data is valid only in the cycle after the
read, because the macro's output is undefined after a cycle in which it is
disabled, so every unit takes it into its own register in that cycle. The shipped simulation model of ``fakeram_256x64`` ORs
each write into the old word and ``fakeram7_64x256`` ships none, so the
project carries plain models of both. Their Liberty is typical only: SRAM
timing carries a 10% derate, and figures that rest on it are estimates.

========================  ======================  =================================================
Instance                  Macro                   Use
========================  ======================  =================================================
8 line buffers            ``fakeram_256x64``      two reference lines and one measured line of one
                                                  strip, two columns per word (60 of 64 bits)
coefficient bank          ``fakeram7_64x256``     8 tiles x 8 blocks of kernels, 144 bits used
record FIFO               ``fakeram_256x64``      records beyond the eight-entry flop queue
========================  ======================  =================================================

Each line buffer word w holds columns 2w and 2w+1, each column as
reference line y-2, reference line y-1 and measured line y-1 relative to
the incoming line y (30 bits per column). At one pixel per cycle the line
buffer unit makes one read (a prefetch of the next word) and one write every
two columns, which is the full port.

12 Floorplan and clocking
=========================

The tiles are placed in two rows of four, the south row in R0 and the
north row mirrored (MX) so that both rows face the central spine, with
plain channels of at most 10 um between tiles. The spine holds the SRAMs in
one row: each line buffer beside its tile's column, the coefficient bank
at the centre and the record FIFO at the east end. Pixel inputs enter on
the west edge, records, AHB-Lite and scan on the east edge.

``clk`` enters at the west end and runs along the spine with taps to each
tile's clock pin. The top tree is balanced against the insertion delay of
each tile's timing model. ``hclk`` clocks only the AHB slave at the east
end.

The tile's pins all lie on its spine edge (north in its own frame). It
routes on M1 to M6 with a third of the M6 tracks kept free in stripes for
top-level buses, and its grid has M1 and M2 rails and M5 and M6 straps with
supply pins on M6. The top routes signals on M1 to M7 and carries power on
M8 and M9. The static IR drop of 3% per rail is shared as 0.8% inside a
tile and 2.2% from the bumps to the tile pins and spine cells.

The top is timed through the tile's SS and FF timing models, which are
also hand-off views. At every tile crossing of the routed top they may be
at most 5 ps optimistic against flat timing of both levels with every
net's extraction, for setup and hold in func and shift modes. The models
carry the tile's derates in their checks and take setup at an input slew
of 90 ps at SS and 60 ps at FF, which they declare as each input's
maximum transition, so that the top's repair keeps every tile input
within it. The clock pin is characterised at 45 ps at SS and 25 ps at FF,
the slews of the top's column nodes. Each output has a second, earlier
clock arc for its earliest arrival, since the model's own arc follows the
latest. Setup checks and the later arcs carry 5 ps of model margin.

The sizes below are derived from trial synthesis in section 13.

13 Trial synthesis and sizes
============================

The figures below come from the flow's synthesis of the tile (``make
tile-synth``) and the top (``make top-synth``) at commit 4336b1b, with
the tiles and SRAMs as black boxes at the top. They are from the slow
corner and rest on ideal clocks.

=============================  ==============  ==================
Item                           Tile            Top level
=============================  ==============  ==================
Cells after synthesis          22,090          about 18,700
Cell area                      2,827 um2       not recorded
Flops                          2,246           5,042 (scan run)
Clock gates                    25              not recorded
SLVT share                     22%             not recorded
=============================  ==============  ==================

``TAPS`` stays at 9. The tile's count lies within 1% of the planned
22,000 cells, and 9 is the largest accepted kernel. The top is 55% above
the planned 12,000 cells, mostly in the merge tree (seven stages of 320
flops), and within the limit of 1.5 times 24,000 logic cells.

The tile's core is sized from the synthesized cell area at the starting
utilization of 54%: 2,827 / 0.54 = 5,235 um2. Its height is twelve periods
of the 5.4 um power grid, 64.8 um, so its width is 80.784 um, an aspect of
1.25. A margin of 1.08 um on every side gives a die of 82.944 x 66.960 um.
Twelve bands of 1.8 um in the 5.4 um period of the M6 straps keep a third
of the M6 tracks free for the top's buses. The 239 tile pins lie on the
north edge on M5, about 0.33 um apart on average.

The top's die holds two rows of four tiles with plain channels of 8 um
and a 60 um spine, about 355 x 202 um.

13.1 Cells by unit
------------------

The tables below count the standard cells of the synthesis netlists by
unit, with their area from the ASAP7 Liberty. The tile's netlist is the
one that run ddc_tile-03 was made from (commit cd8f853), and the top's is
that of run lagoon_ddc-08 (commit e45037d). Both tables and their
summaries are generated by ``scripts/unit_sizes.py --update``, whose
``--tile`` and ``--top`` options name other netlists, and are made again
from each new synthesis. The netlists of the clean build of run
lagoon_ddc-10 (commit b93e21f) were compared by running the script on
them: both tables came out unchanged.

A cell that synthesis named belongs to the unit of its instance path.
Synthesis leaves most combinational cells unnamed, and each of those is
counted in the unit of the net that it drives, else of most of the cells
that it drives, else of most of the cells that drive it. Flops do not
include clock gates.

.. unit-sizes: begin
.. Generated by scripts/unit_sizes.py from the synthesis netlists; rerun it, do not edit.

The tile's cells by unit are listed below.

============================  ===============  ======  =====  ==========
Unit                          Instance          Cells  Flops  Area (um2)
============================  ===============  ======  =====  ==========
Window and operand registers  ``u_window``        618    264       103.5
Kernel sets                   ``u_kernel``      3,657    289       437.1
Filter, F1 to F3              ``u_filter``      8,505    408     1,067.2
LMS update, U1 to U3          ``u_lms``         3,941    803       553.8
Detector                      ``u_detector``    4,602    377       581.2
Coefficient link              ``u_coef_link``     764    105        83.5
Tile-level logic                                    3      0         0.2
Total                                          22,090  2,246     2,826.6
============================  ===============  ======  =====  ==========

The tile's 22,090 cells lie 0.4% above the planned 22,000. The largest
units are the filter (8,505 cells), the detector (4,602), the LMS update
(3,941) and the kernel sets (3,657).

The top level's cells by unit, without the tiles and SRAMs (8 ``ddc_tile``,
1 ``fakeram7_64x256``, 9 ``fakeram_256x64``), are listed below.

======================  =======================================  ======  =====  ==========
Unit                    Instance                                  Cells  Flops  Area (um2)
======================  =======================================  ======  =====  ==========
Stream feeder           ``u_stream_feeder``                         167    163        48.1
Frame controller        ``u_frame_ctrl``                            146     25        18.6
Line buffer units (8)   ``gen_lane[k].u_lb_unit``                 5,195  1,528       752.6
Coefficient controller  ``u_coef_ctrl``                           1,952    386       258.3
Merge stages M1 (4)     ``u_rec_merge.gen_first[j].u_merge``      4,290  1,264       629.3
Merge stages M2 (2)     ``u_rec_merge.gen_second[j].u_merge``     1,945    642       316.8
Merge stage M3          ``u_rec_merge.u_merge_third``               924    326       158.9
Merge tree, shared      ``u_rec_merge``                             248      0        10.8
Record FIFO             ``u_rec_fifo``                            2,233    613       315.0
Register file           ``u_reg_file``                            1,788    396       253.8
Register bridge         ``u_reg_bridge``                            939     85       111.6
AHB-Lite slave          ``u_ahb_slave``                             401    103        56.8
Reset synchronizers     ``u_compute_reset``, ``u_fabric_reset``       6      4         1.3
Top-level logic                                                      18      0         1.3
Total                                                            20,252  5,535     2,933.0
======================  =======================================  ======  =====  ==========

The top level's 20,252 cells lie 69% above the planned 12,000. The largest
units are the merge tree (7,407 cells), the eight line buffer units
(5,195), the record FIFO (2,233) and the coefficient controller (1,952).

.. unit-sizes: end

14 Spare cells
==============

From release 1.2 both levels carry groups of spare cells in their base
layers, so that a later fix can be made in the metal layers alone. A group
holds what three typical small fixes need together: one new register bit
with a load enable and a synchronous reset (a flop, an AOI22, a NOR2 and an
inverter for the flop's inverted output), a decode term of four address
bits (two NAND2, a NOR2 and two inverters) and a changed reset value of an
existing register (an OAI21). A second flop, an XOR2 for a compare or
parity bit, a buffer for a slew or hold repair, an AOI21 and an OAI22 for
mux terms, and a TIEHI for a new constant 1 complete it. The content of a
group is listed below. Areas are those of the kit's cells.

==========  =========================  =========  ==========  ==========  ==========
Kind        Master                     Per group  Tile total  Top total   Area (um2)
==========  =========================  =========  ==========  ==========  ==========
Inverter    ``INVx2_ASAP7_75t_L``              3          60         225      0.0583
NAND2       ``NAND2xp5_ASAP7_75t_L``           2          40         150      0.0583
NOR2        ``NOR2xp33_ASAP7_75t_L``           2          40         150      0.0583
AOI21       ``AOI21xp5_ASAP7_75t_L``           1          20          75      0.0729
AOI22       ``AOI22xp5_ASAP7_75t_L``           1          20          75      0.0875
OAI21       ``OAI21xp5_ASAP7_75t_L``           1          20          75      0.0729
OAI22       ``OAI22xp5_ASAP7_75t_L``           1          20          75      0.0875
XOR2        ``XOR2xp5_ASAP7_75t_L``            1          20          75      0.1312
Buffer      ``BUFx2_ASAP7_75t_L``              1          20          75      0.0729
Scan flop   ``SDFHx1_ASAP7_75t_L``             2          40         150      0.3645
TIEHI       ``TIEHIx1_ASAP7_75t_L``            1          20          75      0.0437
TIELO       ``TIELOx1_ASAP7_75t_L``            4          80         300      0.0437
Total                                         20         400       1,500
==========  =========================  =========  ==========  ==========  ==========

A group's area is 1.88 um2, so the spares take 37.6 um2 of the tile (20
groups, 1.8% of its placed cells) and 141 um2 of the top (75 groups, 5.3%).
Every cell is LVT, the flop being the master that both levels use.

Every standard cell of a level must lie within 20 um (Manhattan) of a
group, measured from the cell's centre to the nearest point of the group's
bounding box. The tile's core of 80.8 x 64.8 um holds a grid of 5 x 4
points at a pitch of 16.157 x 16.2 um, so no point of the core is farther
than 16.2 um from a grid point. The grid alone therefore meets the rule
only for groups within 3.8 um of their points. A grid of 4 x 4 (18.2 um)
left 12 cells beyond 20 um, because a group at the core's south edge lay
8 um off its point. The top's rows lie in the spine only, from
y = 71.0 to 130.7 um, where a grid of 25 columns at 15 um from x = 1.9 um
and three lines at y = 76, 101 and 126 um leaves at most 7.5 + 12.5 = 20 um,
with no allowance for a group's offset. A grid point with no cell within
20 um gets no group.

A group is placed as four runs of abutting cells in free sites, each run
with its own TIELO: each flop with one, and the gates in two runs with one
each. Every spare input is tied to its run's TIELO (a flop's ``CLK``,
``D``, ``SE`` and ``SI`` too), every output is open, and cells and tie
nets are marked dont-touch. The spare flops are on no scan chain, since
their inputs are tied and they hold no state; a fix that uses one joins
it to a chain (integration notes, section 11). Instance
names are ``spare_gNN_KIND_I`` and tie nets ``spare_gNN_tie_I``.

The groups as placed lie farther off. The first flop run goes nearest the
grid point and the other runs nearest the first, and a run that finds no
free M2 track within 10 um of its point takes the nearest free sites
without one. In release 1.2 (run lagoon_ddc-12, ``make spares-reports``),
the tile's widest group box is 22.8 um (g15) and its highest 30.0 um
(g19), and the top's are 10.1 um (g34) and 11.9 um (g37). The rule is met
all the same, because it is measured to the group's box: the farthest cell
lies 16.69 um from a box in the tile and 18.93 um at the top. A cell's
distance to a spare of the kind it needs says more, and is given below.

A fix needs a spare of a given kind near its logic. The table below gives
the distance from each cell's centre to the centre of the nearest spare of
each kind (Euclidean, with fillers, decaps, taps and tie cells left out),
from ``make spares-reports`` on release 1.2's databases.

==========  ==========  ==========  ==========  ==========
Kind        Tile worst  Tile mean   Top worst   Top mean
==========  ==========  ==========  ==========  ==========
Scan flop   15.90 um    6.18 um     16.44 um    6.26 um
NAND2       17.77 um    7.50 um     15.82 um    6.56 um
NOR2        17.79 um    7.50 um     15.78 um    6.56 um
Inverter    17.79 um    7.43 um     15.78 um    6.51 um
==========  ==========  ==========  ==========  ==========

15 The 1.2 GHz speed grade
==========================

The 1.2 GHz grade is the same block with the compute clock at 833 ps (1.2
GHz rounded to the picosecond, 9.6 Gpixel/s at eight pixels a cycle). It
has release 1.3's function with the repairs of release 1.6 (sections 7.2,
9.2 and 9.3), the outlines of the 1.125 GHz grade
(82.944 x 66.960 um and 363.8 x 202.0 um), the same port budgets in ps,
the same uncertainty (27 ps for setup, 8 ps for hold), the 5% derates, scan
shift at 200 MHz and the same IR shares. Both levels are built from RTL by
the grade's own settings (``flow/ddc_tile_1200``, ``flow/lagoon_ddc_1200``)
and signed off as ``ddc_tile_1200`` and ``lagoon_ddc_1200``. The 1.125 GHz
grade and its releases are built from their own inputs, which the grade
does not change.

15.1 Budgets at 833 ps
----------------------

Each port keeps its budget outside the block, so the period's whole loss
falls inside. The table below gives what a path from a port to the first
register, or from the last register to a port, keeps inside the block
after the setup uncertainty, at both periods.

=============================  ==============  =========  =========
Ports                          Outside (ps)    Inside at  Inside at
                                               889 ps     833 ps
=============================  ==============  =========  =========
Tile inputs from the spine     355             507        451
Tile outputs to the spine      445             417        361
Pixel inputs                   355             507        451
``rec_ready``, ``rec_*``       445             417        361
Compute scan ports, func       40% of period   506        473
AHB-Lite (``hclk``, 4 ns)      1,800 / 2,000   unchanged  unchanged
Scan ports, shift (5 ns)       2,000           unchanged  unchanged
=============================  ==============  =========  =========

The reset inputs and the AHB crossing are bounded by one compute period,
so by 833 ps. Register-to-register paths lose 56 ps.

The derates cost each path 5% of its launch clock path and 5% of its
capture clock path, less the reconvergence credit of their common part.
The tile's mean insertion delay is 222.8 ps at SS, so a tile path whose
branches part at the root pays up to 22.3 ps. The top's mean insertion is
498.8 ps (49.9 ps at 10%), and its worst path in the probe below pays
21.7 ps after a reconvergence credit of 16.3 ps.

15.2 Starting gap
-----------------

``make grade-probe`` times release 1.2's signed-off tile and release 1.3's
signed-off top at SS with the grade's SDCs and sign-off's own parasitics,
after it has reproduced sign-off's setup and hold figures at 889 ps to
0.1 ps (run lagoon_ddc-14, commit b79a887). The tables below give the worst
setup slack of each group at both periods, with the fix that the grade
makes at its cause. Hold at FF does not change with the period (+9.9 ps
in the tile, +6.7 ps at the top).

The tile's loop stages are listed below.

=========================  =========  =========  ==============================================
Group                      889 ps     833 ps     Fix
=========================  =========  =========  ==============================================
K                          +68.2      +12.2      synthesis and repair at 833 ps
F1                         +27.7      -28.3      synthesis, placement and repair at 833 ps
F2                         +147.2     +91.2      none
F3                         +165.1     +109.1     none
U1                         +309.4     +253.4     none
U2                         +217.3     +161.3     none
U3                         +217.5     +161.5     none
Inputs to registers        +54.1      -1.9       repair at 833 ps
Other registers            +48.5      -7.5       repair at 833 ps
=========================  =========  =========  ==============================================

F1's worst path starts at ``u_window.operand_set``, which selects the
running kernel set through the coefficient mux, and gives 13.8 ps to the
clock. Synthesized, placed and repaired at 833 ps it keeps its structure.
K keeps about 12 ps at the old layout and needs no change.

The top's path groups are listed below.

=========================  =========  =========  ==============================================
Group                      889 ps     833 ps     Fix
=========================  =========  =========  ==============================================
Pixel inputs               +89.0      +33.0      none
``rec_*`` ports            +10.9      -45.1      SLVT, late record FIFO clock gates (15.3)
AHB side, crossings        +482.8     +426.8     none
Scan in to tiles           +0.2       -33.4      setup not timed outside shift (15.3)
Scan out                   +65.3      +31.7      none
Into tile pins             +9.0       -47.0      repair at 833 ps
Out of tile pins           +54.1      -1.9       repair at 833 ps
Coefficient swap pins      +44.0      -12.0      repair at 833 ps
SRAM pins                  +11.7      -44.3      repair at 833 ps, SLVT
Register bridge read data  +9.3       -46.7      repair at 833 ps, SLVT
Other top registers        +9.4       -46.6      repair at 833 ps, SLVT
=========================  =========  =========  ==============================================

The worst top paths at 833 ps are the compute reset into ``u_tile_2``
(-47.0 ps), the register bridge's ``access_address`` to
``response_read_data`` and to the coefficient bank (-46.7 and -44.3 ps),
the frame controller's column count to lane 6 (-46.6 ps) and ``rec_ready``
into the record FIFO (-45.1 ps). The bridge's read data path launches 87
ps after its capture register, which is the top tree's skew between the
bridge and the response registers, and release 1.3's first trial missed
it by 31.8 ps after one added gate. The coefficient swap wires run between
the spine and the far tiles.

15.3 Changes of the grade
-------------------------

The grade changes settings, constraints and one unit of the RTL. Its
function at the ports is release 1.3's with the repairs of release 1.6
(sections 7.2, 9.2 and 9.3), and the locked testbench and cases are the
same, with the repair's testbench patch on top of release 1.3's.

=============================  ==================================================  =============================================
Item                           Change                                              Reason
=============================  ==================================================  =============================================
Synthesis, both levels         ABC and every repair at 833 ps                      the period
Top cell flavours              SLVT open, as in the tile (at most 32% a level)     the placed top missed ``rec_ready`` by
                                                                                   72.4 ps on LVT and RVT, and by 19.8 ps with
                                                                                   SLVT
Spare groups                   placed after detailed placement, before the tree    section 14, routed with the design
Scan inputs outside shift      ``scan_in[0]`` to ``[15]`` setup not timed          see below
Record FIFO                    ``rec_ready`` taken out of the slot gates, and the  see below and section 1
                               queue's steps picked by ``out_free`` last
Tile ECO                       hold margin 8 ps, DRT-1231 pins read from the log   flat timing reads hold 4 to 6 ps worse
=============================  ==================================================  =============================================

The compute scan inputs lie on the east edge and reach the tiles' first
chain flops across the die. They reach only SI pins, through buffers, and
every SI is read only while ``scan_en`` is high, which shift mode holds and
times at 200 MHz. Outside shift their setup check is a test path with no
function, so ``constraints/lagoon_ddc_1200.extra.sdc`` sets a setup false
path from these 16 ports outside shift and keeps their hold check. ``make
grade-scan-in-fanout`` proves the premise on both routed levels: every
scan input reaches exactly one SI pin through buffers, and every scan
enable on the way traces to ``scan_en`` with even inversion parity.
``scan_in[16]``, on ``hclk``, stays timed.

``rec_ready`` decides the record FIFO's pop. In release 1.3's RTL it
reached the clock gates of the eight queue slots, the queue's write
pointer and count, and the output register's data select, through eight
gates of pop logic. A clock gate sits a gated tree (about 150 ps) ahead of
its registers, while the port budget counts from the mean register
arrival, so after the tree the slot gates' enable missed by 85.7 ps and
``queue_write`` by 28.3 ps (1.125 GHz tile views, placement parasitics).
Trimming the gated branches late fixed the gates but set the output
register 87 ps after the mean arrival, beyond the 41.7 ps that sign-off
allows a port register, so the grade's RTL patch fixes the cause instead
(section 1). The slot gates open for every record taken into the flops, so
a record that goes straight to the output register also lands in the free
slot at ``queue_write``, which nothing reads. The queue's write step and
count are formed for a free and a held output register, and ``out_free``
(``!rec_valid || rec_ready``) picks one last. The output register's data
select becomes ``queue_empty``, which equals the old select whenever its
gate is open. With the patch the top after the tree met every setup and
hold check (run lagoon_ddc-14), and the patched sources pass the bench,
coverage and mutants.

16 Power and area recovery
==========================

The recovery is the 1.125 GHz block rebuilt from RTL to give back the area
and power that release 1.3 spends on hold cells and on idle SRAM clocks,
with release 1.3's function with the repairs of release 1.6 (sections
7.2, 9.2 and 9.3), the same outlines (82.944 x 66.960 um and 363.8 x
202.0 um), the same limits and the same period (889 ps). Both
levels are built by the recovery's own settings (``flow/ddc_tile_lp``,
``flow/lagoon_ddc_lp``, ``flow/grade_lp``) with the spare groups of section
14 placed before the tree, as in the 1.2 GHz grade, and signed off as
``ddc_tile_lp`` and ``lagoon_ddc_lp`` (``make signoff-lp``). Release
1.3's builds and the 1.2 GHz grade are made from their own inputs, which
the recovery does not change.

16.1 Hold-cell census of release 1.3
------------------------------------

``make lp-census`` takes every hold cell of a signed-off level (cells named
``holdN`` by repair or ``eco_*hold_N`` by an ECO) and finds the worst hold
path through it at FF in each sign-off mode, on sign-off's own layout,
parasitics and Liberty. Each cell counts once, with the mode whose path
has less slack, and is classed by the path's start and end. The census
below is of release 1.3's tile (``ddc_tile_spares``, 984 cells) and top
(``lagoon_ddc_rec_stall``, 4,048 cells), from the sign-off runs of runs
lagoon_ddc-12 and lagoon_ddc-13 in the clean build of commit 5517274.
Launch and capture are the clock arrivals at the two clock pins as the
hold check reads them (launch at the early derate, capture at the late),
before the reconvergence credit. "Without" is the path's slack less the
delay of its hold cells: what sign-off would read with the cells taken
out.

==============  =====  =====  =========  =========  ========  ==========  =========
Class           Level  Cells  Launch ps  Capture    Without   Cells a     Paths
                                         ps         ps        path
==============  =====  =====  =========  =========  ========  ==========  =========
Scan step       tile   604    121.7      143.1      +2.8      1.3         519
Input port      tile   355    122.4      143.5      -18.5     3.1         124
Functional      tile   25     120.8      145.8      +5.5      1.0         25
Scan step       top    1,542  283.3      324.2      +9.2      1.2         1,432
Input port      top    779    280.1      307.1      -26.1     5.5         180
To tile or      top    895    285.1      299.5      -12.8     2.4         449
SRAM pin
From tile or    top    746    152.6      324.8      -1.6      1.9         481
SRAM pin
Functional      top    84     289.2      329.8      +8.0      1.0         84
Untimed         top    2      --         --         --        --          --
==============  =====  =====  =========  =========  ========  ==========  =========

An input port launches at the reference register that its budget counts
from (the mean clock arrival), and a tile output at the tile's clock pin
plus its insertion. The two untimed cells sit on ``scan_en``, which both
sign-off modes hold by case analysis and the flow times alone.

What sets the need, by class:

* Tile scan steps. Release 1.3 stitched the chains in placement order
  alone, so 458 of the 604 cells sit on steps between two gated branches
  and 115 between a gated branch and the free-running tree. Such a step
  parts below the branches' clock gates, where the derates count on both
  sides and the reconvergence credit ends, so its slack without a cell
  (+2.8 ps) falls below the tile's repair margin of 12 ps. A step inside
  one branch keeps +9.7 ps, a step on one leaf about +15 ps.
* Top scan steps. The top's chains already finish one gated branch before
  the next (1,357 of 1,542 cells sit inside one branch), and the paths
  meet +9.2 ps on average without the cells: 1,140 of them meet 10 ps.
  Their cells come from the repair margin of 15 ps, not from the order.
* Input ports. The port budgets count from the mean register arrival, and
  the port registers sit 21 ps (tile) and 27 ps (top) later, so every
  input path needs 20 to 40 ps. Hold repair strings BUFx2 cells of about
  14 ps at FF, 3.1 of them a path in the tile and 5.5 at the top.
* Tile and SRAM pins. The SRAM views' 10% derate and their 50 ps input
  hold need, and the tiles' outputs into the spine registers, take 1.9 to
  2.4 BUFx2 cells a path.
* Functional paths. 25 and 84 cells, on steps between gated branches with
  slack between +5 and +11 ps without them: the margin again.

16.2 Power breakdown of release 1.3
-----------------------------------

``make lp-power`` splits a top's sign-off power figure (TT, the workload's
activity) into the groups that sign-off counts. Release 1.3's top (run
lagoon_ddc-13, 90.86 mW) is split below. Each SRAM's duty is the share of
the workload's cycles with its chip enable high.

====================================  ======  =========  ======  ======
Group                                 Cells   mW         Share   Duty
====================================  ======  =========  ======  ======
Tiles (2.176 mW each, own runs)       8       17.408     19.2%
SRAM fixed part (3.0 mW each)         10      29.999     33.0%
Line buffer SRAMs, Liberty            8       25.416     28.0%   99.5%
Coefficient SRAM, Liberty             1       3.206      3.5%    21.8%
Record spill SRAM, Liberty            1       3.155      3.5%    0.0%
Clock tree, free-running              481     4.632      5.1%
Clock tree below a clock gate         639     1.380      1.5%
Clock gates                           71      0.068      0.1%
Flops on the free-running tree        1,168   1.797      2.0%
Flops below a clock gate              4,386   1.589      1.7%
Spare flops (clock tied)              149     0.000      0.0%
Hold cells                            4,048   0.291      0.3%
Other logic                                   1.920      2.1%
====================================  ======  =========  ======  ======

Leakage is 1.315 mW of the total, 1.289 mW of it in the ten SRAMs. An
SRAM's Liberty power is almost all its clock pin's energy, paid in every
cycle that its clock runs, whether it is accessed or not. The fixed part
is the specification's power.macro_mw and does not change.

16.3 Plan
---------

Each fix below works at the cause that the census or the breakdown shows.
Expected savings are estimates from release 1.3's figures.

=============================  ============================================  ==========================  ======================================
Fix                            Cause                                         Expected saving             Timing risk
=============================  ============================================  ==========================  ======================================
Tile chains by clock branch    458 + 115 tile scan-step cells between        about 450 tile cells         longer scan wires; shift setup has
(the recovery's                branches                                                                  more than 2 ns
``scan_stitch.tcl``)
Hold repair with the kit's     3.1 to 5.5 BUFx2 cells a port path, 1.9 to    tile ports 355 to about      each cell adds about 70 ps at SS on a
delay cells (HB1 to HB4,       2.4 a tile or SRAM pin path                   130; top 2,420 cells on      path that repair has found setup room
RVT, for hold repair only)                                                   ports and pins to about      for
                                                                             1,100; area per ps of
                                                                             delay halved
Top repair margin 15 to        1,140 top scan-step cells on paths that       about 1,100 top cells        hold at FF could fall below release
10 ps, ECO margin 2 to 8 ps    meet 10 ps without them                                                   1.3's +6.7 ps: the ECO repairs the
                                                                                                         routed top to 8 ps on its extraction
SRAM clock gates in the        record spill SRAM idle in 100% of the         3.0 mW (record) and 2.4 mW  the gates' enables are timed at SS
``rec_ram`` and ``coef_ram``   workload's cycles, coefficient SRAM in        (coefficient), about 5.4    against the gate's clock pin, a gate
wrappers (``clock_gate``,      78.2%                                         mW                          delay ahead of the SRAM's; the SRAMs
test enable ``scan_en``)                                                                                 keep their lead on the register tree
=============================  ============================================  ==========================  ======================================

Candidates that the census and the breakdown do not take:

* Line buffer SRAM clock gates: the line buffers are accessed in 99.5% of
  the workload's cycles, so a gate would save about 0.12 mW for all eight,
  against a gate's delay on the pixel path's SRAM clocks.
* Lockup latches between clock branches: the recovery's tile chains
  change branch 13 and 15 times in all, and the top's chains already
  finish one branch before the next.
* Clock gates on top register groups that load rarely: the flops on the
  free-running tree cost 1.8 mW in all, and finding the rarely loaded
  groups among them needs per-register activity that the RTL does not
  state. Not done in this release.
* The tile's repair margin (12 ps) stays: the tile's hold target is
  release 1.3's +9.9 ps, and the ECO repairs the routed tile to 8 ps.
* Port minimum delays stay at 0, as the constraints set them, since
  nothing states a later launch or capture at the neighbour. The input
  port cells are recovered by the delay cells, not by moving the port
  registers on the tree.

16.4 Changes of the recovery
----------------------------

The recovery changes settings, hooks and one patch of the RTL. Its
function at the ports is release 1.3's with the repairs of release 1.6
(sections 7.2, 9.2 and 9.3), and the locked testbench and cases are the
same, with the repair's testbench patch on top of release 1.3's.

=============================  ==================================================  =============================================
Item                           Change                                              Reason
=============================  ==================================================  =============================================
Tile chains                    stitched by clock gate first, then by placement     16.1, tile scan steps
                               (``flow/ddc_tile_lp/scan_stitch.tcl``): each chain
                               takes whole branch groups and finishes one before
                               the next, 13 and 15 branch changes in the two
                               chains
Hold repair, both levels       a step of its own after setup repair, with the      16.1, input ports and tile and SRAM pins
                               RVT HB delay cells freed for it alone
                               (``flow/grade_lp/hold_cells.tcl``), also in the
                               tile's ECO
Top repair margins             hold 10 ps after the tree and at global routing     16.1, top scan steps
                               (15 in release 1.3), the ECO's hold margin 8 ps
                               (2)
SRAM clock gates               ``rec_ram`` and ``coef_ram`` gate their macro's     16.2
                               clock (section 1); the gate sits beside the
                               macro's clock pin with a BUFx12 to the pin, fed a
                               tree level above an ungated SRAM's buffer and
                               trimmed to the same lead (40 ps)
                               (``flow/lagoon_ddc_lp``)
Record FIFO                    the 1.2 GHz grade's change (section 1)              section 1
Spare groups                   placed after detailed placement, before the tree    section 14, as in the 1.2 GHz grade
Tile chain ends                each chain starts at the flop nearest its           the tiles' scan-input setup at the top and
                               ``scan_in`` pin and ends at the flop nearest its    the views' optimism at ``scan_out``
                               ``scan_out`` pin, at the middle of the scan ports'
                               share of the north edge before the IO placer runs
Tile setup margin              30 ps from the tree on, and the ECO's margins       the tile's setup target of +27.7 ps
                               30 ps setup and 11 ps hold
Top ECO                        the recovery's own ``eco.tcl``: repair on           the scan-input setup miss of the first
                               global-route parasitics, BUFx2 and BUFx3 barred     build (release notes, section 6)
                               from slew and setup repair, hold by delay cells
                               on global routes and again on the final
                               extraction; margins setup 5 ps, hold 10 ps, slew
                               25%
Top ECO, release 1.6           the typical corner loaded beside the slow and       slew at the tile inputs over the views' 60
                               fast ones; pins over their slew limit followed to   ps at TT and 174 ps at SS after a removed
                               their drivers, which become LVT and, if still       repeater (run lagoon_ddc-19)
                               over, BUFx16f; setup repair removes no buffer and
                               slew repair runs again after it
=============================  ==================================================  =============================================

A gated SRAM is clocked only in cycles whose access enable was high
before the edge, so every access that release 1.3 makes still takes
place, and a cycle without access leaves the macro as it was. Its read
port then keeps its last word, where the ungated macro's model drives an
unknown value. Every unit still takes read data in the cycle after the
read (section 11), as release 1.3's bench on the ungated models shows.
The gates' test enable is ``scan_en``, so scan shift opens them. The
recovery's power figures rest on the kit's typical-only fakeram view,
which charges the clock pin's energy in every clocked cycle whatever the
enable, so the SRAM savings are estimates.
