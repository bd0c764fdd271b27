.. ===========================================================================
.. lagoon_ddc-11-rec-high-eco.rst : the REC_HIGH ECO on release 1.0's top
.. ===========================================================================

=======================================================
lagoon_ddc run 11: the REC_HIGH ECO on release 1.0's top
=======================================================

Release 1.1 adds ``REC_HIGH``, the record FIFO's high-water mark at
0x044, as an ECO on release 1.0's routed and signed-off top (the ECO
variant of ``make signoff``). The RTL, testbench and model changes are
patches in ``eco/rec_high`` that ``make rec-high-source`` applies to a
copy in ``build/rec_high/src``. The released sources, constraints and flow
scripts are unchanged, and the tile keeps release 1.0's views and GDS.

Machine: 15 cores, 47 GB, no swap. The ECO runs on 8 threads in trials
and 12 in ``make signoff-rec-high``.

1 Release 1.0 rebuilt
=====================

``make signoff`` ran from a fresh clone of commit 4bb83d4 into an empty
build folder, beside this run's trials, so its steps took longer than in
run lagoon_ddc-10. Every step passed, ``runs/signoff.csv`` came out
unchanged (``git status`` clean after both ``--record`` runs), and the
figures are release 1.0's.

.. code-block:: text

   xprop-sim            14:27:44 14:27:49     0.1 min    0.2 GB  exit 0
   top-synth            14:27:44 14:28:07     0.4 min    0.3 GB  exit 0
   tile-flow            14:27:44 15:05:38    37.9 min   11.2 GB  exit 0
   tile-scan-sim        15:05:38 15:06:10     0.5 min    0.4 GB  exit 0
   tile-views           15:05:38 15:07:19     1.7 min    0.7 GB  exit 0
   tile-signoff         15:05:38 15:17:07    11.5 min    4.6 GB  exit 0
   top-flow             15:07:19 16:26:27    79.1 min   15.6 GB  exit 0
   level-targets        16:26:27 16:26:30     0.1 min    0.4 GB  exit 0
   port-hold            16:26:27 16:27:41     1.2 min    1.0 GB  exit 0
   clock-report         16:26:27 16:27:52     1.4 min    1.1 GB  exit 0
   top-scan-sim         16:26:27 16:31:23     4.9 min    2.1 GB  exit 0
   top-signoff          16:26:30 16:46:13    19.7 min    7.6 GB  exit 0
   handoff              16:46:13 16:49:06     2.9 min    1.0 GB  exit 0
   flat-timing          16:46:13 16:52:50     6.6 min    2.5 GB  exit 0

   SIGNOFF PASS ddc_tile: 26 passed
   SIGNOFF PASS lagoon_ddc: 28 passed
   flat-timing: pass, no negative flat slack, every loaded driver annotated and
   every view within 5.0 ps at 15168 crossing checks in 4 runs

The top reads setup +1.5 ps, hold +6.7 ps, IR drop 1.55%, 90.8 mW and
4,097.9 um2 of cells, as in run lagoon_ddc-10.

2 The synthesis difference
==========================

``make rec-high-synth`` synthesizes the patched copy with the top's own
settings (26 s). ``scripts/eco_diff.py`` then compares it with the
routed netlist of release 1.0. Register outputs, input ports, macro
outputs and tie cells are the cut points. Every register input, clock
gate enable, macro input and output port is compared by bit-parallel
simulation of both netlists, and the patch copies a new cone only up to
the nets that the routed netlist already computes. The patched netlist is
simulated again with another seed against the new one.

Three things failed on the way.

* Rare decodes. Uniform patterns reach the AHB slave's decode of 0x044
  about once in 10^5 patterns. The first tool found ``state[3]`` changed
  at one seed and nothing at others, so a patch without the decode
  passed its own verification. Biased and word-level blocks did not help.
  ``eco/rec_high/focus.json`` now holds the decode, and a read of
  ``REC_HIGH`` at the register bridge, each in a block of its own. Seeds
  1, 2 and 3 then find the same 12 changed points and give the same patch.
* The read mux. Copying the new cones rebuilt the read mux bit by bit:
  318 cells, and 154 cells of release 1.0 left driving nothing.
  ``eco/rec_high/rectify.v`` ORs the ``REC_HIGH`` term into the old read
  data of ``response_read_data[8:0]``, which is exact because the other
  decodes are off at 0x011 and the register is loaded on every access.
* Flop polarity. The kit's flops store the inverse of D, so word-level
  patterns first stood for inverted words. They now stand for the value
  taken from D.

The patch of this run (``build/rec_high/patch.txt``):

.. code-block:: text

   Points compared    7662 new, 7653 routed
   Changed points     12
   Added registers    9
   Rectified points   9 by rectify.v, 25 cells
   Cells in patch     202
   Dead routed cells  6
   Verification: pass, 0 of 7662 points differ, 0 undriven nets in the patched netlist

The 12 changed points are ``hresp``, ``u_ahb_slave.state[1]`` and
``state[3]`` (the decode) and ``u_reg_bridge.response_read_data[8:0]``.
The nine added points are ``u_reg_file.record_high[8:0]``. The 202 cells
hold the occupancy sum, the comparison and the register's next state
(163 cells), the rectification (25) and the decode (14).

``make rec-high-diff-selftest`` sees the tool fail on a patch with one
cell dropped (1 of 7662 points differs, 1 undriven net), on a truncated
netlist and on a rectification that names no register.

A patched, placed but unrouted database passed sign-off's ``equiv``
against the resynthesized patched RTL (6 of 6 items, 20 s), before any
routing was tried.

3 The ECO on the routed top
===========================

``eco/rec_high/eco.tcl`` runs as the fill stage of the ``rec_high``
variant (``make rec-high-eco``), on the ECO variant of release 1.0 with
its final SPEF. It removes the fillers, adds the patch's cells and nets,
places each new cell at the mean of the placed pins that it connects to,
and legalizes with every cell of release 1.0 locked. The new registers
are ``SDFHx1`` scan flops. Each is clocked from the leaf net of its
nearest register on the ungated compute tree, and the nine join a compute
chain in a nearest-neighbour order. Delay cells go on the new shift paths
that miss a 10 ps hold margin before routing. The changed nets are
rerouted, the fillers are put back, and ORFS's final report and GDS merge
follow.

The trials in this run, on the release 1.0 database of commit 57287bb:

=====  ============  ==========================================================  ===========================================
Trial  Commit        What happened                                               Fix in the next
=====  ============  ==========================================================  ===========================================
1      working copy  the scan join fell between the stages of                    no join where the next stage's D comes from
                     ``u_reg_bridge.u_sync_request``; DRT-1231 on an untouched   its scan predecessor; retry on DRT-1231
                     flop's SI pin in the route's third iteration
2      b00deb0       retries stopped twice more on DRT-1231 (SI of               nets of the abutting cells and scan nets of
                     ``u_merge_third...value[30]``, SE of                        flops within 3 um rerouted too; a retry
                     ``u_reg_bridge.access_valid``), the third stuck at 164      restarts every rerouted net
                     violations for 20 iterations
3      03866d8       routed in its first attempt, 0 violations (848 nets);       repair of the new logic (below)
                     sign-off: setup -605.5 ps at SS into ``record_high[8]``,
                     37 pins over the slew limit, both on new cells
=====  ============  ==========================================================  ===========================================

Trial 3's worst path ran from ``u_rec_fifo.spill_inflight`` through ten
unsized cells of the occupancy sum and comparison, with nets of 10 to
31 fF across the spine (slews to 399 ps), into ``record_high[8]``. The
clean run repairs the new logic on placement parasitics: each of the 63
old nets that feed new cells does so through a ``BUFx4`` of its own,
every cell and net that reaches a cell of release 1.0 carries the
database's dont-touch flag, and ``repair_design`` (15% margins) and
``repair_timing`` (30 ps margin) then work on the new cells alone. A list
of names given to ``set_dont_touch`` missed the cells whose names hold
escaped brackets, and the resizer resized three of them in place; the
flag is now set on the database objects, and the script stops if any cell
of release 1.0 has changed.

Trial 3's sign-off otherwise passed every check but ``levels``, which
found no run of the tile for the GDS in that scratch folder, and
``record``, which had no row yet.
