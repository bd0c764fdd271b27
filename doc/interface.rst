.. ===========================================================================
.. interface.rst : Lagoon-DDC ports, registers and access rules
.. ===========================================================================

=====================================
Lagoon-DDC interface description
=====================================

1 Top-level ports
=================

All ports of ``lagoon_ddc`` are listed below by edge and interface. Lane k
of the pixel buses occupies bits 10k+9 to 10k.

======================  =====  ======  =====  ==========================================================
Port                    Dir    Width   Edge   Function
======================  =====  ======  =====  ==========================================================
``clk``                 in     1       west   compute clock, 889 ps
``rst_n``               in     1       west   compute reset, active low, asynchronous
``pix_valid``           in     1       west   the eight lanes carry a pixel in this cycle
``pix_line_start``      in     1       west   first pixel of a line
``pix_swath_start``     in     1       west   first pixel of a swath (with ``pix_line_start``)
``pix_meas``            in     80      west   measured pixels, 10-bit unsigned per lane
``pix_ref``             in     80      west   reference pixels, 10-bit unsigned per lane
``rec_valid``           out    1       east   a defect record is offered
``rec_ready``           in     1       east   the sink takes the record
``rec_data``            out    64      east   defect record
``hclk``                in     1       east   fabric clock, 250 MHz
``hresetn``             in     1       east   fabric reset, active low, asynchronous
``hsel``                in     1       east   AHB-Lite slave select
``haddr``               in     12      east   byte address
``htrans``              in     2       east   transfer type
``hwrite``              in     1       east   write transfer
``hsize``               in     3       east   transfer size
``hwdata``              in     32      east   write data
``hready``              in     1       east   bus ready, the previous transfer has ended
``hrdata``              out    32      east   read data
``hreadyout``           out    1       east   this slave's ready
``hresp``               out    1       east   response, 1 for ERROR
``scan_en``             in     1       east   scan shift enable
``scan_in``             in     17      east   scan chain inputs (16 compute, bit 16 fabric)
``scan_out``            out    17      east   scan chain outputs
======================  =====  ======  =====  ==========================================================

2 Pixel stream
==============

The stream has no backpressure. A pixel is sampled at every rising edge of
``clk`` at which ``pix_valid`` is high. The framing rules and the cases in
which a pixel is dropped are in section 2.2 of the specification. Each
dropped cycle adds one to ``PIX_DROP``. The stream may pause (``pix_valid``
low) at any point, between lines or inside one.

3 Defect records
================

The record port is valid/ready. ``rec_valid`` and ``rec_data`` come straight
from the output register, and a record is transferred at every rising edge
at which both ``rec_valid`` and ``rec_ready`` are high. ``rec_data`` is held
while ``rec_valid`` is high and ``rec_ready`` low. The output register loads
whenever it is empty, so a sink may wait for ``rec_valid`` before raising
``rec_ready``. Records of one tile leave in the order of their evaluations.
Records of different tiles leave in the order the merge tree sets
(section 7 of the specification). The record layout is given in section
5.4 of the specification.

4 AHB-Lite slave
================

4.1 Transfers
-------------

The slave follows AHB-Lite. A transfer is started by an address phase with
``hsel`` high, ``htrans`` NONSEQ or SEQ and ``hready`` high. Only word
transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) are supported. Every access
except to ``ID`` takes wait states while it crosses to the compute domain.
A write takes one wait state more than a read, because it launches its
request one ``hclk`` edge later (specification, section 9.2).
An ERROR response takes two cycles, as AHB-Lite requires. IDLE and BUSY
transfers get a zero-wait OKAY. The slave relies on the interconnect
holding ``hready`` high while the master is in reset, as the default slave
of an AHB-Lite interconnect does.

4.2 Register map
----------------

The registers are listed below. Reserved bits read as zero and ignore
writes. "Double-buffered" registers are written to a pending copy, which
becomes active when ``RUN`` is set and with the first evaluation of each
new swath. Reads return the pending copy.

=======  =============  ======  ============================================================
Offset   Name           Access  Content
=======  =============  ======  ============================================================
0x000    ``ID``         RO      0x4444_01NN, NN = ``TAPS``; answered without crossing
0x004    ``CTRL``       RW      bit 0 ``RUN``
0x008    ``STATUS``     RO      bit 0 ``READY``, bit 1 ``IDLE``, bit 2 ``REC_STALL`` (release 1.3)
0x00C    ``ADAPT``      RW, DB  bits 3:0 ``STEP``, bit 4 ``ADAPT_EN``
0x010    ``NOISE``      RW, DB  bits 7:0 ``GRAD_GAIN`` (u2.6), bits 15:8 ``THRESH`` (u4.4)
0x014    ``PIX_DROP``   RO      pixel cycles dropped since the start, 32 bits, wraps
0x018    ``FRAME_ERR``  RO      framing errors since the start, 32 bits, wraps
0x020    ``REC_DROP0``  RO      records of tile 0 dropped in the merge tree, 32 bits
...      ...            RO      one register per tile, 4 bytes apart
0x03C    ``REC_DROP7``  RO      records of tile 7 dropped in the merge tree
0x040    ``REC_COUNT``  RO      records transferred at ``rec_*`` since the start
0x044    ``REC_HIGH``   RO      most records held at once by the record FIFO since the start,
                                9 bits (release 1.1)
0x800    ``BANK``       RW      coefficient bank window, to 0xFFF
=======  =============  ======  ============================================================

Reset values: ``CTRL``, ``ADAPT`` and ``NOISE`` are zero, ``STATUS`` reads
``IDLE`` = 1 and ``REC_STALL`` = 0 after a compute reset, and the counters
are zero.

The start clears the counters (section 6.3 of the specification). Whether
a dropped pixel or a transferred record that meets the start is counted is
free. Framing errors and merge-tree drops cannot meet the start, because
neither occurs while the block is ``IDLE``.

``STATUS.READY`` is high while the block runs with its kernels loaded.
``READY`` stays high through a framing recovery.
``STATUS.IDLE`` is high while it is stopped and every write-back has ended.
Both are low while it starts or stops.

``REC_HIGH`` is added in release 1.1. It holds the largest number of
records that the record FIFO has held at once: records accepted from the
merge tree and not yet transferred at ``rec_*``, counting the flop queue,
the SRAM spill, the tail, the output register and a read from the SRAM in
flight. The FIFO holds at most 269 records (8 + 256 + 4 + 1; 265 in
releases 1.1 to 1.5, which have no tail), so the register is 9 bits wide and bits 31 to 9 read as zero. It resets to zero and is cleared
with the counters when ``RUN`` is set.

The occupancy is counted from the FIFO's registers and registered once.
A record accepted from the merge tree at a rising edge of ``clk`` is
counted from that edge, the registered occupancy takes it at the next
edge, and ``REC_HIGH`` at the edge after that. A record transferred at
``rec_*`` leaves the count at the edge that transfers it, with the same
delay.
A read returns ``REC_HIGH`` as it stands in the compute cycle in which the
access is performed, so a read that meets an update returns the value
before the update. A clear by ``RUN`` wins over an update at the same
edge, and the registered occupancy is taken at the next edge.

``STATUS.REC_STALL`` is added in release 1.3. It is set at a rising edge
of ``clk`` at which the merge tree offers a record to the record FIFO and
the FIFO does not take it, and it stays set until ``RUN`` is set, which
clears it with the counters. A clear wins over a set at the same edge. It
lets software tell records dropped in the merge tree after the record sink
held the FIFO back from drops of two tiles' records meeting at a merge
stage. The FIFO refuses a record while its tail is full, which happens
while its SRAM is read back as well as when the SRAM is full
(specification, section 7.2), so the flag can be set with ``REC_HIGH``
well below 256. A read returns the bit as it stands in the compute cycle
in which the access is performed, so a read that meets a set returns 0.

4.3 Coefficient bank window
---------------------------

Byte address 0x800 + 32w + 4j reaches bits 32j+31 to 32j of bank word w
(w = 8k + b for tile k and block b, j from 0 to 7). Coefficient i of the
kernel lies in bits 16i+15 to 16i. Bits at or above 16 x ``TAPS`` read as
zero and ignore writes, so a write to part 4 keeps only bits 15 to 0 and
writes to parts 5 to 7 end with OKAY and change nothing. A write changes
only its 32 bits of the word.

4.4 Responses
-------------

The cases below end with ERROR and change nothing. Every other transfer
ends with OKAY.

* an address outside the map, a size other than a word, or an unaligned
  address (0x044 lies outside the map in release 1.0, and answers OKAY
  from release 1.1);
* an access to compute-side state while the compute domain is in reset,
  or that was outstanding when a compute reset began and had not been
  acknowledged;
* an access to compute-side state whose address phase is sampled before
  the compute side lowers the reset flag after a compute reset. The flag
  falls less than seven ``hclk`` cycles and eight compute cycles (35.1
  ns) after ``rst_n`` rises, whatever the length of the reset and the
  phase of the two clocks, so only an address phase sampled within that
  time after ``rst_n`` rises can end with ERROR on that account
  (specification, section 9.3);
* a write to ``CTRL`` while neither ``READY`` nor ``IDLE`` is set;
* a write to ``BANK`` while ``IDLE`` is clear.

Outside a compute reset, writes to read-only registers are ignored and
end with OKAY.

5 Requests that meet on one resource
====================================

The outcome, or that the order is free, is given below wherever two
requests can meet.

=============================================  ==================================================================
Requests                                       Outcome
=============================================  ==================================================================
line buffer: prefetch read and write-back      one read and one write every two columns; the write of a word
                                               never precedes the read of the same word for the current line
line buffer: line wrap and flush               the last word of a line and the prefetch of word 0 share the two
                                               cycles after column 511; a flush reads only
coefficient bank: swap and AHB read            swap traffic first; the AHB read waits for a free cycle and
                                               returns the word as it stands then, so its order against a
                                               write-back of the same word is free
coefficient bank: swap and AHB write           cannot meet: AHB writes are accepted only while ``IDLE``
record FIFO SRAM: write and read               read first whenever the queue has room; the tail writes in a cycle
                                               with no read
merge stage: two inputs                        when both offer a record, queued or arriving at an empty queue,
                                               the input not served last goes first, and input 1 goes first
                                               after a compute reset
merge stage: arrival at a full queue           the record is dropped and counted for its tile
settings written mid-swath                     take effect with the first evaluation of the next swath
``CTRL.RUN`` written while starting or         ERROR, not performed
stopping
AHB access during compute reset                ERROR, not performed
AHB access during fabric reset                 none: the master is in the same reset
AHB transfer in the first cycle after          captured, held in wait states, then performed
``hresetn`` rises
completed access and compute reset             the acknowledge wins: OKAY, and the access stands
``REC_HIGH``: read and update in one cycle     the read returns the value before the update
``REC_HIGH``: clear by ``RUN`` and update      the clear wins; the registered occupancy is taken at the next edge
``REC_STALL``: read and set in one cycle       the read returns the value before the set (release 1.3)
``REC_STALL``: clear by ``RUN`` and set        the clear wins (release 1.3)
=============================================  ==================================================================

6 Tile ports
============

The ports of ``ddc_tile`` all lie on its spine edge. They are internal to
``lagoon_ddc`` and listed for integration of the tile abstract. All are
sampled or launched at the rising edge of ``clk``.

=====================  =====  =====  ==================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================================
``clk``                in     1      compute clock
``rst_n``              in     1      synchronous reset, active low, already synchronized
``col_load``           in     1      a window column is presented on ``col_ref_*`` and ``col_meas``
``col_first``          in     1      with ``col_load``: the column is column 0 (replicated to the left)
``col_eval``           in     1      evaluate the window in this cycle
``col_repl``           in     1      with ``col_eval``: replicate the centre column to the right
``col_block_start``    in     1      with ``col_eval``: first evaluation of a block, swap the sets
``col_line_start``     in     1      with ``col_eval``: first evaluation of a line
``col_swath_start``    in     1      with ``col_eval``: first evaluation of a swath, apply ``cfg_*``
``col_clear``          in     1      clear the running mean and the swath count (start)
``col_ref_top``        in     10     reference pixel, row above the centre row
``col_ref_mid``        in     10     reference pixel, centre row
``col_ref_bot``        in     10     reference pixel, row below the centre row
``col_meas``           in     10     measured pixel, centre row
``cfg_step``           in     4      ``STEP``, sampled with ``col_swath_start``
``cfg_adapt``          in     1      ``ADAPT_EN``, sampled with ``col_swath_start``
``cfg_grad_gain``      in     8      ``GRAD_GAIN``, sampled with ``col_swath_start``
``cfg_thresh``         in     8      ``THRESH``, sampled with ``col_swath_start``
``coef_ld_valid``      in     1      a load beat for this tile
``coef_ld_run``        in     1      with ``coef_ld_valid``: load the running set, else the standby set
``coef_ld_data``       in     48     load beat, taps 3j to 3j+2 in beat j (16 bits each, tap 3j lowest)
``coef_wb_req``        in     1      send a set back, beats on the next three cycles
``coef_wb_run``        in     1      with ``coef_wb_req``: send the running set, else the standby set
``coef_wb_valid``      out    1      a write-back beat
``coef_wb_data``       out    48     write-back beat, same layout as a load beat
``det_valid``          out    1      a record is offered (no backpressure)
``det_data``           out    61     record bits 60 to 0
``scan_en``            in     1      scan shift enable
``scan_in``            in     2      scan chain inputs
``scan_out``           out    2      scan chain outputs
=====================  =====  =====  ==================================================================

The window column register samples the ``col_*`` inputs (edge 3 of the
pipeline in section 8 of the specification). ``col_eval`` with
``col_repl`` evaluates the stored window with its right column replaced by
the centre column, and can coincide with ``col_load`` and ``col_first`` of
the next line's column 0. ``col_ref_*`` already carry the row replication
of section 2.4. A set swap takes effect for the evaluation flagged
``col_block_start``, and the last update of the earlier block has landed
in the standby set seven cycles after that evaluation is sampled at the
tile pins. A load or write-back beat must not touch a set while its
updates are in flight. ``coef_wb_data`` beats follow ``coef_wb_req`` by
one, two and three cycles, and a load is written in the cycle after each
beat is sampled.
