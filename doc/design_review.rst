.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

=====================================
Lagoon-DDC design review
=====================================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading alone. Each
finding below gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. Runs are named as in the
testbench (``+test=NAME``) and in the runs table.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The centre at column 511 waited for the next line, so a gap after a line delayed its record past 14 cycles, and the last line of every swath was never compared.
     - high
     - Column 511 is evaluated in the cycle after the line's last pixel. The first line of a swath evaluates the previous swath's last line, and a stop flushes the stored line.
     - ``gaps`` (idle cycles after column 511, swath change with a defect on the last line), ``workload`` (latency figure including column 511, flush at stop)
   * - R2
     - One cycle of ``rec_ready`` low sent records into the single-port FIFO SRAM, halving the record rate for good; a sink waiting for ``rec_valid`` could deadlock.
     - high
     - An eight-entry flop queue feeds the output register and the SRAM takes records only while it is full. The output register loads whenever it is empty.
     - ``storm``, ``backpressure`` (short and long stalls, sink that waits for ``rec_valid``)
   * - R3
     - The shipped ``fakeram_256x64`` model ORs writes into the old word.
     - medium
     - Plain models of both SRAMs behind the wrappers.
     - every testbench run; ``regs`` writes a bank word twice with different data and reads it
   * - R4
     - Kernels were never loaded at start, so the programmed kernels never reached a tile and a bank write made while stopped was lost.
     - high
     - Setting ``RUN`` loads blocks 0 and 1 before ``READY``; clearing it writes both sets back before ``IDLE``. Bank writes only while idle.
     - ``workload`` followed by ``restart`` (program, start, stop, read back, start again)
   * - R5
     - A misplaced line mark ran a block on another block's kernel and wrote it into the bank.
     - high
     - A misplaced or missing line mark is a framing error: evaluation stops, the swap in flight completes, both sets are written back and blocks 0 and 1 are reloaded.
     - ``framing`` (short line, long line, line mark during a kernel swap, swath mark without line mark)
   * - R6
     - A reset asserted asynchronously could clear an address register one edge before its write enable, and a short compute reset was never seen by the fabric side.
     - medium
     - ``reset_sync`` synchronizes both edges. A compute reset sets a sticky flag that the fabric side acknowledges before it ends an access with ERROR.
     - ``reset_compute``, ``reset_fabric``
   * - R7
     - Stage F3 held a 30-bit add, the subtraction, the rounding and the saturation, about 800 to 1,050 ps at SS, while U2 was a third full.
     - high
     - m and the rounding constant enter the F2 tree as rows, F3 is one add and saturation, U1 holds the cloned quantized error.
     - per-stage loop slack and cloning record of the routed tile after its ECO: F3 +165.2 ps, worst stage F1 +27.6 ps (run ddc_tile-03)
   * - R8
     - A spine column of three SRAMs drops about 2.8% with one source point per bump, against the top's 2.2%.
     - medium
     - Each bump is given to sign-off as source points along the M9 straps under its pad; the M8 and M9 mesh is sized for the spine.
     - ``ir`` check of the routed top: 1.72% on VDD and 1.59% on VSS against 2.2% (run lagoon_ddc-07)

3 Second review
===============

The cases of the second review are listed below. Each held for the plan
and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clearing ``RUN`` in mid-line flushed a line buffer that mixed two lines, with kernels of the wrong blocks, and wrote the damaged kernels back.
     - high
     - A flush is made only at a line boundary with a complete line stored. Otherwise the stop acts as after a framing error.
     - ``stop_mid`` (stop after column 299, bank read back)
   * - S2
     - The first AHB transfer after ``hresetn`` rises was accepted while the slave was still in reset, and ended OKAY without being performed.
     - high
     - The address-phase capture flops are outside the synchronized reset, and the slave holds ``hreadyout`` low until it leaves reset and performs the access.
     - ``reset_fabric`` (write in the first cycle after ``hresetn`` rises, read back)
   * - S3
     - After a short stall, a burst sent through the FIFO SRAM alternated write and read and dropped about half the burst while the SRAM was nearly empty.
     - medium
     - SRAM writes take priority over reads, and a read is made only in a cycle with no write.
     - ``backpressure`` (a 216-record burst from one tile with a 12-cycle stall: no record dropped)
   * - S4
     - A two-cycle compute reset just before a request let the write be performed while the access ended with ERROR.
     - high
     - No request is accepted until the flag is acknowledged and the request seen low. A completed access's acknowledge survives the reset and wins over the flag.
     - ``reset_compute`` (short reset during a write, outcome read back against the response)
   * - S5
     - ``reset_sync`` was described as asserting asynchronously in one place and as synchronizing both edges in another.
     - medium
     - ``reset_sync`` is two flops with no asynchronous pin, synchronizing both edges.
     - equivalence and structure checks of the netlist (no asynchronous reset pin); ``reset_compute``
