# ===========================================================================
# bench.patch : REC_STALL checks in the testbench
# ===========================================================================
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -47,6 +47,15 @@
   localparam int CROSS_LAUNCH_HCLK = 2;
   localparam int CROSS_SAMPLE_CLK  = 4;
   localparam int CROSS_WAITS       = 5;
+  localparam int SRAM_RECORDS      = 256;
+  localparam int STALL_TRIALS      = 6;
+  localparam int TRIM_SPACING      = 16;
+  localparam int PIXEL_MARGIN      = 6;
+  localparam int ACCEPT_MAX        = 8;
+  localparam int AIM_DELAYS        = 6;
+  localparam int FLAG_POLLS        = 400;
+  localparam real AIM_MARGIN_NS    = 0.05;
+  localparam real AIM_LEAD_NS      = 50.0;
 
   localparam real HCLK_HALF_NS  = 2.0;
   localparam real DRIVE_DELAY_NS = 0.2;
@@ -71,6 +80,7 @@
   localparam logic [31:0] STATUS_READY   = 32'd1;
   localparam logic [31:0] STATUS_IDLE    = 32'd2;
   localparam logic [31:0] STATUS_BUSY    = 32'd0;
+  localparam logic [31:0] STATUS_STALL   = 32'd4;
   localparam logic [31:0] NO_CHANGE      = 32'hFFFF_FFFF;
 
   localparam logic [1:0]  TRANS_IDLE     = 2'b00;
@@ -84,6 +94,8 @@
   localparam int SINK_REACTIVE  = 2;
   localparam int SINK_BURST     = 3;
   localparam int SINK_HOLD      = 4;
+  localparam int SINK_TRIM      = 5;
+  localparam int SINK_DRAIN     = 6;
 
   // =========================================================================
   // Design under test
@@ -450,6 +462,34 @@
     ahb_batch(1'b0);
   endtask
 
+  // REC_STALL as read since the start of the case
+  bit     stall_seen         = 1'b0;
+  int     stall_reads        = 0;
+  string  stall_first_what   = "";
+
+  // REC_STALL is sticky, so once read as 1 it must stay 1 until the next
+  // start or compute reset
+  task automatic note_stall(input logic [31:0] value, input string what);
+    if (value[31:3] != '0) begin
+      fail($sformatf("STATUS reserved bits read %08h", value));
+    end
+    if (stall_seen && !value[2]) begin
+      fail($sformatf("case %s: REC_STALL fell at %s, read as 1 since %s", case_name, what, stall_first_what));
+    end
+    if (value[2] && !stall_seen) begin
+      stall_seen       = 1'b1;
+      stall_first_what = what;
+    end
+    stall_reads++;
+  endtask
+
+  task automatic clear_stall_notes();
+    stall_seen       = 1'b0;
+    stall_reads      = 0;
+    stall_first_what = "";
+  endtask
+
+  // READY and IDLE are compared, REC_STALL is noted
   task automatic wait_status(input logic [31:0] wanted, input string what);
     logic [31:0] value;
     /* verilator unroll_disable */
@@ -462,11 +502,11 @@
       if (value[1:0] == 2'b11) begin
         fail("STATUS shows READY and IDLE together");
       end
-      if (value[31:2] != '0) begin
-        fail($sformatf("STATUS reserved bits read %08h", value));
-      end
-      if (batch_done[0] && !batch_error[0] && value == wanted) begin
-        return;
+      if (batch_done[0] && !batch_error[0]) begin
+        note_stall(value, {"STATUS poll for ", what});
+        if (value[1:0] == wanted[1:0]) begin
+          return;
+        end
       end
     end
     abort($sformatf("STATUS did not reach %s", what));
@@ -609,6 +649,7 @@
   // =========================================================================
 
   longint cycle              = 0;
+  real    edge_ns [HIGH_HISTORY];
 
   // Stream
   bit     stream_request     = 1'b0;
@@ -669,12 +710,26 @@
   int          model_high       = 0;
   longint      model_first_edge = 0;
   int          model_high_at [HIGH_HISTORY];
-  real         model_edge_ns [HIGH_HISTORY];
   int          high_reads_timed = 0;
   int          high_reads_met   = 0;
   int          high_reads_other = 0;
   int          high_met_total   = 0;
 
+  // Stall trials: single transfers that leave one record in the merge
+  // tree, then a drain from a planned edge around a start
+  int          trim_left        = 0;
+  longint      drain_edge       = -1;
+  longint      pixel_from       = -1;
+  longint      pixel_to         = -1;
+  bit          transfers_kept   = 1'b0;
+  longint      transfer_edge [$];
+
+  // Stream start moved by up to AIM_DELAYS edges so that a read can be
+  // aimed at a given edge of the stream
+  int          aim_offset       = -1;
+  longint      aim_edge         = -1;
+  real         aim_phase_ns     = 0.0;
+
   initial begin
     for (int stall = 0; stall < 4; stall++) begin
       long_stall_at[stall]  = -1;
@@ -822,6 +877,17 @@
       SINK_HOLD: begin
         rec_ready <= 1'b0;
       end
+      SINK_TRIM: begin
+        if (trim_left > 0 && cycle % TRIM_SPACING == 0) begin
+          trim_left--;
+          rec_ready <= 1'b1;
+        end else begin
+          rec_ready <= 1'b0;
+        end
+      end
+      SINK_DRAIN: begin
+        rec_ready <= (drain_edge >= 0 && cycle >= drain_edge - 1);
+      end
       SINK_BURST: begin
         if (burst_seen_edge < 0 && rec_valid && rec_data == burst_head) begin
           burst_seen_edge = cycle;
@@ -927,42 +993,55 @@
       model_held       = model_held + arrived - sent;
     end
     model_high_at[cycle % HIGH_HISTORY] = model_high;
-    model_edge_ns[cycle % HIGH_HISTORY] = $realtime;
   endtask
 
-  // A REC_HIGH read against the model: the edge at which the compute side
-  // takes the read data follows from the address phase as the crossing
-  // constants say. The read must return the value before that edge's
-  // update. A read whose launch falls on a clk edge, or that took other
-  // than the usual wait states, is not timed.
-  task automatic check_high_read(input logic [31:0] value, input real phase_ns, input int waits);
+  // Compute edge at which a read takes its data, from its address phase
+  // and the crossing constants, or -1 where that is not known: a launch on
+  // a clk edge, other than the usual wait states, or a launch at or before
+  // the earliest edge given
+  function automatic longint read_sample_edge(input real phase_ns, input int waits, input longint earliest);
     real    launch_ns;
     longint first_edge;
     longint sample_edge;
     longint back;
     bit     on_edge;
-    int     high_before;
-    int     high_after;
 
-    if (!high_model_run || !high_model_exact) begin
-      return;
-    end
     launch_ns  = phase_ns + real'(CROSS_LAUNCH_HCLK) * 2.0 * HCLK_HALF_NS;
     first_edge = -1;
     on_edge    = 1'b0;
-    back       = (cycle - model_first_edge < HIGH_HISTORY - 1) ? cycle - model_first_edge : HIGH_HISTORY - 1;
+    back       = (cycle - earliest < HIGH_HISTORY - 1) ? cycle - earliest : HIGH_HISTORY - 1;
     /* verilator unroll_disable */
     for (longint edge_index = cycle; edge_index >= cycle - back; edge_index--) begin
-      if (model_edge_ns[edge_index % HIGH_HISTORY] > launch_ns + 0.0005) begin
+      if (edge_ns[edge_index % HIGH_HISTORY] > launch_ns + 0.0005) begin
         first_edge = edge_index;
       end else begin
-        on_edge = (model_edge_ns[edge_index % HIGH_HISTORY] > launch_ns - 0.0005);
+        on_edge = (edge_ns[edge_index % HIGH_HISTORY] > launch_ns - 0.0005);
         break;
       end
     end
     sample_edge = first_edge + CROSS_SAMPLE_CLK - 1;
-    if (waits != CROSS_WAITS || on_edge || first_edge < 0 || first_edge <= model_first_edge ||
+    if (waits != CROSS_WAITS || on_edge || first_edge < 0 || first_edge <= earliest ||
         sample_edge > cycle || cycle - first_edge >= HIGH_HISTORY - 1) begin
+      return -1;
+    end
+    return sample_edge;
+  endfunction
+
+  // A REC_HIGH read against the model: the edge at which the compute side
+  // takes the read data follows from the address phase as the crossing
+  // constants say. The read must return the value before that edge's
+  // update. A read whose launch falls on a clk edge, or that took other
+  // than the usual wait states, is not timed.
+  task automatic check_high_read(input logic [31:0] value, input real phase_ns, input int waits);
+    longint sample_edge;
+    int     high_before;
+    int     high_after;
+
+    if (!high_model_run || !high_model_exact) begin
+      return;
+    end
+    sample_edge = read_sample_edge(phase_ns, waits, model_first_edge);
+    if (sample_edge < 0) begin
       high_reads_other++;
       return;
     end
@@ -982,15 +1061,56 @@
     end
   endtask
 
+  // Address phase, at an hclk edge, of a read that takes its data at the
+  // given edge by the crossing constants, or a negative time if there is
+  // none. Phases within AIM_MARGIN_NS of making the launch fall on a clk
+  // edge are not used.
+  function automatic real aimed_phase(input longint target);
+    real    before_ns;
+    real    low_ns;
+    real    high_ns;
+    real    hclk_first_ns;
+    real    phase_ns;
+    longint steps;
+
+    before_ns     = $realtime + real'(target - CROSS_SAMPLE_CLK - cycle) * clk_period_ns;
+    low_ns        = before_ns + AIM_MARGIN_NS;
+    high_ns       = before_ns + clk_period_ns - AIM_MARGIN_NS;
+    hclk_first_ns = HCLK_PHASE_NS + HCLK_HALF_NS;
+    steps         = longint'($ceil((low_ns - real'(CROSS_LAUNCH_HCLK) * 2.0 * HCLK_HALF_NS - hclk_first_ns) /
+                                   (2.0 * HCLK_HALF_NS)));
+    phase_ns      = hclk_first_ns + real'(steps) * 2.0 * HCLK_HALF_NS;
+    if (phase_ns + real'(CROSS_LAUNCH_HCLK) * 2.0 * HCLK_HALF_NS < high_ns) begin
+      return phase_ns;
+    end
+    return -1.0;
+  endfunction
+
   task automatic drive_stream();
     int          index;
+    int          delay;
     logic [163:0] line;
 
     if (stream_request && !stream_running) begin
       stream_request   = 1'b0;
       stream_running   = 1'b1;
       stream_finished  = 1'b0;
-      stream_base      = cycle + STREAM_GAP;
+      delay            = 0;
+      if (aim_offset >= 0) begin
+        aim_phase_ns = -1.0;
+        while (delay < AIM_DELAYS) begin
+          aim_edge     = cycle + STREAM_GAP + delay + aim_offset;
+          aim_phase_ns = aimed_phase(aim_edge);
+          if (aim_phase_ns > 0.0) begin
+            break;
+          end
+          delay++;
+        end
+        if (aim_phase_ns < 0.0) begin
+          abort($sformatf("case %s: no hclk edge times a read to edge %0d of the stream", case_name, aim_offset));
+        end
+      end
+      stream_base      = cycle + STREAM_GAP + delay;
       valid_cycles     = 0;
       first_valid_edge = 0;
       last_valid_edge  = 0;
@@ -1029,6 +1149,10 @@
         last_valid_edge = cycle + 1;
         valid_cycles++;
       end
+    end else if (!stream_running && cycle + 1 >= pixel_from && cycle + 1 <= pixel_to) begin
+      pix_valid       <= 1'b1;
+      pix_line_start  <= 1'b0;
+      pix_swath_start <= 1'b0;
     end else if (!stream_running && extra_pixels > 0) begin
       extra_pixels--;
       pix_valid       <= 1'b1;
@@ -1045,6 +1169,7 @@
 
   always @(posedge clk) begin
     cycle = cycle + 1;
+    edge_ns[cycle % HIGH_HISTORY] = $realtime;
 
     if (checks_on && rec_valid && rec_ready) begin
       if (records_open) begin
@@ -1053,6 +1178,9 @@
         fail($sformatf("record %016h transferred while none is expected", rec_data));
       end
       last_transfer_edge = cycle;
+      if (transfers_kept) begin
+        transfer_edge.push_back(cycle);
+      end
     end
 
     if (sink_mode == SINK_BURST && stream_running) begin
@@ -1252,8 +1380,12 @@
 
     records_open = 1'b1;
     write_okay(ADDR_CTRL, 32'd1);
+    clear_stall_notes();
     wait_status(STATUS_READY, "READY after setting RUN");
-    expect_read(ADDR_CTRL, 32'd1, "CTRL while running");
+    batch_clear();
+    batch_read_okay(ADDR_CTRL, 32'd1, "CTRL while running");
+    batch_read_okay(ADDR_STATUS, STATUS_READY, "STATUS after the start, whose RUN clears REC_STALL");
+    ahb_batch(1'b0);
     if (check_cleared) begin
       expect_counters_clear("counters after the start");
     end
@@ -1289,11 +1421,17 @@
     if (counts[10][31:0] != 0) begin
       // A flush takes at least 512 cycles, so the block is still stopping
       batch_clear();
-      batch_read_okay(ADDR_STATUS, STATUS_BUSY, "STATUS while flushing");
+      batch_add(ADDR_STATUS, 1'b0, '0);
+      batch_expect(1'b0, '0, 1'b0, "STATUS while flushing");
       batch_refused(ADDR_CTRL, 1'b1, "CTRL write while stopping");
       batch_add(bank_address(0, 0), 1'b1, ~bank_part(bank_out[0], 0));
       batch_expect(1'b1, '0, 1'b0, "BANK write while stopping");
       ahb_batch(1'b0);
+      if (batch_rdata[0][1:0] != STATUS_BUSY[1:0]) begin
+        fail($sformatf("case %s: STATUS while flushing reads %08h, expected READY and IDLE clear", case_name,
+                       batch_rdata[0]));
+      end
+      note_stall(batch_rdata[0], "STATUS while flushing");
     end
     wait_status(STATUS_IDLE, "IDLE after clearing RUN");
     expect_read(ADDR_CTRL, 32'd0, "CTRL after the stop");
@@ -1329,6 +1467,7 @@
       fail($sformatf("case %s: REC_COUNT is %0d, the sink took %0d", case_name, counter_value[10], received_total));
     end
     check_rec_high();
+    check_rec_stall();
 
     check_bank({"case ", case_name});
     $display("case %s: %0d of %0d records received, %0d dropped, %0d lone records timed, %0d of them behind a backlog",
@@ -1373,9 +1512,54 @@
     end
   endtask
 
+  // REC_STALL against the fill of the FIFO. The FIFO refuses a record only
+  // while its SRAM is full, which REC_HIGH would show as 256 or more, and
+  // a held sink that receives more records than the FIFO holds has left
+  // one waiting at a full FIFO.
+  task automatic check_rec_stall();
+    logic [31:0] value;
+    int          high;
+    high = int'(counter_value[11]);
+
+    batch_clear();
+    batch_add(ADDR_STATUS, 1'b0, '0);
+    batch_expect(1'b0, '0, 1'b0, "STATUS after the case");
+    ahb_batch(1'b0);
+    value = batch_rdata[0];
+    if (value[1:0] != STATUS_IDLE[1:0]) begin
+      fail($sformatf("case %s: STATUS after the case reads %08h, expected IDLE", case_name, value));
+    end
+    note_stall(value, "STATUS after the case");
+
+    if (stall_seen && high < SRAM_RECORDS) begin
+      fail($sformatf("case %s: REC_STALL read 1 (first at %s), but REC_HIGH %0d shows that the SRAM never filled",
+                     case_name, stall_first_what, high));
+    end
+    if (!value[2] && case_sink == SINK_HOLD && received_total > FIFO_RECORDS) begin
+      fail($sformatf("case %s: REC_STALL reads 0, but the held sink received %0d records, more than the FIFO holds",
+                     case_name, received_total));
+    end
+    $display("case %s: REC_STALL %0d after %0d STATUS reads since the start, REC_HIGH %0d", case_name, value[2],
+             stall_reads, high);
+  endtask
+
   // Read REC_HIGH until the stream ends. It must never fall.
-  task automatic poll_rec_high();
+  // With the sink held, STATUS can be read between the REC_HIGH reads:
+  // REC_STALL must be 0 until the FIFO is full and 1 once a record arrived
+  // at the full FIFO.
+  task automatic poll_rec_high(input bit with_status = 1'b0);
     logic [31:0] value;
+    logic [31:0] status;
+    longint      full_edge;
+    longint      issue_edge;
+    bit          stall_before;
+    int          zeros;
+    int          ones;
+
+    full_edge    = -1;
+    stall_before = 1'b0;
+    zeros        = 0;
+    ones         = 0;
     /* verilator unroll_disable */
     while (!stream_finished && high_poll_count < MAX_POLLS) begin
       read_okay(ADDR_REC_HIGH, value);
@@ -1386,10 +1570,42 @@
       end
       high_polls[high_poll_count] = value;
       high_poll_count++;
+      if (!with_status) begin
+        continue;
+      end
+
+      if (stall_before && int'(value) < FIFO_RECORDS) begin
+        fail($sformatf("case %s: REC_STALL read 1 before the FIFO was full (REC_HIGH read %0d after it)",
+                       case_name, value));
+      end
+      if (int'(value) == FIFO_RECORDS && full_edge < 0) begin
+        full_edge = batch_cycle[0];
+      end
+      issue_edge = cycle;
+      read_okay(ADDR_STATUS, status);
+      note_stall(status, "STATUS poll during the stream");
+      stall_before = status[2];
+      if (status[2]) begin
+        ones++;
+      end else begin
+        zeros++;
+        if (full_edge >= 0 && record_due(full_edge, issue_edge)) begin
+          fail($sformatf("case %s: REC_STALL reads 0, but a record arrived at the full FIFO between edges %0d and %0d",
+                         case_name, full_edge - stream_base, issue_edge - stream_base));
+        end
+      end
     end
     if (high_poll_count < 2) begin
       fail($sformatf("case %s: REC_HIGH read only %0d times during the stream", case_name, high_poll_count));
     end
+    if (with_status) begin
+      $display("case %s: REC_STALL read %0d times as 0 and then %0d times as 1 during the stream", case_name,
+               zeros, ones);
+      if (zeros == 0 || ones == 0) begin
+        fail($sformatf("case %s: REC_STALL was not read both before and after it was set (%0d and %0d reads)",
+                       case_name, zeros, ones));
+      end
+    end
     if (high_model_on) begin
       high_model_run = 1'b0;
       $display("case %s: REC_HIGH reads timed to the edge: %0d, %0d of them at an edge that raises REC_HIGH, %0d not timed",
@@ -1401,6 +1617,21 @@
     end
   endtask
 
+  // A record of the stream other than a flush record is due at the FIFO
+  // at an edge in the range given
+  function automatic bit record_due(input longint first, input longint last);
+    longint entry_edge;
+    int     nominal;
+    for (int index = 0; index < record_total; index++) begin
+      nominal    = (expected[index][60:52] == 9'd511) ? LATENCY_LAST : LATENCY;
+      entry_edge = stream_base + longint'(expected[index][91:64]) + nominal - 1;
+      if (!expected[index][93] && entry_edge >= first && entry_edge <= last) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic run_case(input string name);
     load_case(name);
     start_case(1'b1, 1'b0);
@@ -1525,12 +1756,410 @@
 
     load_case("storm");
     start_case(1'b1, 1'b1);
-    poll_rec_high();
+    poll_rec_high(1'b1);
     finish_case();
-    sink_hold = 1'b0;
     if (received_total <= FIFO_RECORDS) begin
       fail($sformatf("case storm with the sink held: %0d records received, too few to fill the FIFO", received_total));
     end
+
+    stall_sweep();
+    sink_hold = 1'b0;
+  endtask
+
+  // =========================================================================
+  // REC_STALL at a start
+  // =========================================================================
+
+  // Each trial fills the FIFO from the storm with the sink held, lets
+  // single records through until one record waits in the merge tree, and
+  // then sets RUN with the drain starting a planned number of edges before
+  // the start. The last refusal of that record falls one edge before the
+  // FIFO takes it, which the start clears unless it comes later.
+  //
+  // The edges that matter are not seen at the ports directly. The start
+  // edge is taken from PIX_DROP over pixels dropped around it, and checked
+  // against REC_COUNT and against the crossing constants. A pixel or a
+  // transfer sampled at the start edge counts as since the start. The
+  // edge at which the FIFO takes the waiting record is found from REC_HIGH,
+  // which after the start reads the largest occupancy from the edge before
+  // the start on, as the interface description gives it. The trials must
+  // agree on one delay from the first transfer of the drain to that edge.
+  longint trial_start    [STALL_TRIALS];
+  longint trial_drain    [STALL_TRIALS];
+  int     trial_high     [STALL_TRIALS];
+  logic   trial_stall    [STALL_TRIALS];
+  int     trial_fits     [STALL_TRIALS];
+
+  // Transfers of the drain at or before an edge
+  function automatic int transfers_by(input longint last);
+    int count;
+    count = 0;
+    foreach (transfer_edge[index]) begin
+      if (transfer_edge[index] <= last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // REC_HIGH after the start, if the FIFO takes the waiting record the
+  // given number of edges after the first transfer of the drain: the FIFO
+  // holds 265 before the drain and gains only that record, so the largest
+  // occupancy from the edge before the start on is at that edge or at the
+  // edge the record enters
+  function automatic int predicted_high(input int delay, input longint start_edge, input longint drain_first);
+    longint accept_edge;
+    int     before_start;
+    int     at_accept;
+
+    accept_edge  = drain_first + delay;
+    before_start = FIFO_RECORDS - transfers_by(start_edge - 1) + ((accept_edge <= start_edge - 1) ? 1 : 0);
+    at_accept    = FIFO_RECORDS - transfers_by(accept_edge) + 1;
+    return (accept_edge >= start_edge && at_accept > before_start) ? at_accept : before_start;
+  endfunction
+
+  // Trial N starts the drain N edges before the planned start
+  task automatic stall_trial(input int trial);
+    int          drops [TILES];
+    int          drops_total;
+    int          waiting;
+    real         launch_ns;
+    real         ahead_ns;
+    longint      first_edge;
+    longint      start_planned;
+    longint      start_edge;
+    int          counted;
+    logic [31:0] status;
+
+    // Fill, stop with the sink still held
+    start_case(1'b0, 1'b1);
+    wait (stream_finished);
+    wait_clk(STOP_GAP);
+    stop_edge = cycle;
+    write_okay(ADDR_CTRL, 32'd0);
+    wait_status(STATUS_IDLE, "IDLE after the fill of a stall trial");
+    wait_clk(QUIET_CYCLES);
+
+    read_counters();
+    drops_total = 0;
+    for (int tile = 0; tile < TILES; tile++) begin
+      drops[tile]  = int'(counter_value[2 + tile]);
+      drops_total += drops[tile];
+    end
+    waiting = record_total - drops_total - FIFO_RECORDS;
+    if (int'(counter_value[11]) != FIFO_RECORDS || received_total != 0 || waiting < 1) begin
+      abort($sformatf("stall trial %0d: REC_HIGH %0d, %0d records received, %0d waiting in the merge tree",
+                      trial, counter_value[11], received_total, waiting));
+    end
+    expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STALL, $sformatf("STATUS after the fill of stall trial %0d", trial));
+
+    // Single transfers until one record waits in the merge tree
+    trim_left = waiting - 1;
+    sink_mode = SINK_TRIM;
+    wait (trim_left == 0);
+    wait_clk(2 * TRIM_SPACING);
+    sink_mode = SINK_HOLD;
+    if (received_total != waiting - 1) begin
+      abort($sformatf("stall trial %0d: %0d single transfers made, %0d planned", trial, received_total, waiting - 1));
+    end
+
+    // Start, with the drain and the dropped pixels placed around the edge
+    // that the crossing constants give for it: RUN is written at the edge
+    // at which a read would take its data, and the start acts at the next
+    wait_hclk(8);
+    do begin
+      @(posedge hclk);
+      #(DRIVE_DELAY_NS);
+      launch_ns = $realtime - DRIVE_DELAY_NS + real'(CROSS_LAUNCH_HCLK + 1) * 2.0 * HCLK_HALF_NS;
+      ahead_ns  = launch_ns - edge_ns[cycle % HIGH_HISTORY];
+    end while (ahead_ns - $floor(ahead_ns / clk_period_ns) * clk_period_ns < AIM_MARGIN_NS ||
+               ahead_ns - $floor(ahead_ns / clk_period_ns) * clk_period_ns > clk_period_ns - AIM_MARGIN_NS);
+    first_edge    = cycle + longint'($floor(ahead_ns / clk_period_ns)) + 1;
+    start_planned = first_edge + CROSS_SAMPLE_CLK;
+    transfer_edge.delete();
+    transfers_kept = 1'b1;
+    drain_edge     = start_planned - trial;
+    pixel_from     = start_planned - PIXEL_MARGIN;
+    pixel_to       = start_planned + PIXEL_MARGIN;
+    sink_mode      = SINK_DRAIN;
+    batch_clear();
+    batch_write_okay(ADDR_CTRL, 32'd1, $sformatf("CTRL write that starts stall trial %0d", trial));
+    ahb_batch(1'b1);
+    clear_stall_notes();
+    wait_status(STATUS_READY, $sformatf("READY in stall trial %0d", trial));
+
+    /* verilator unroll_disable */
+    for (int quiet = 0; quiet < QUIET_CYCLES; ) begin
+      @(posedge clk);
+      quiet = rec_valid ? 0 : quiet + 1;
+    end
+    transfers_kept = 1'b0;
+
+    // Start edge, accept edge and flag
+    read_counters();
+    start_edge = pixel_to + 1 - longint'(counter_value[0]);
+    counted    = 0;
+    foreach (transfer_edge[index]) begin
+      if (transfer_edge[index] >= start_edge) begin
+        counted++;
+      end
+    end
+    if (counter_value[0] == 0 || counter_value[0] > 2 * PIXEL_MARGIN) begin
+      fail($sformatf("stall trial %0d: PIX_DROP is %0d, so the start fell outside the %0d dropped pixels", trial,
+                     counter_value[0], 2 * PIXEL_MARGIN + 1));
+    end
+    if (start_edge != start_planned) begin
+      fail($sformatf("stall trial %0d: PIX_DROP puts the start at edge %0d, the crossing constants at edge %0d",
+                     trial, start_edge, start_planned));
+    end
+    if (int'(counter_value[10]) != counted) begin
+      fail($sformatf("stall trial %0d: REC_COUNT is %0d, but %0d transfers fell at or after the start at edge %0d",
+                     trial, counter_value[10], counted, start_edge));
+    end
+    if (transfer_edge.size() == 0 || transfer_edge[0] != drain_edge) begin
+      abort($sformatf("stall trial %0d: the drain did not start with a transfer at edge %0d", trial, drain_edge));
+    end
+    for (int tile = 0; tile < TILES; tile++) begin
+      if (counter_value[2 + tile] != '0 || tile_received[tile] + drops[tile] != tile_entry[tile].size()) begin
+        fail($sformatf("stall trial %0d: tile %0d delivered %0d records, dropped %0d before the start and %0d after it, expected %0d in all",
+                       trial, tile, tile_received[tile], drops[tile], counter_value[2 + tile], tile_entry[tile].size()));
+      end
+    end
+
+    trial_start[trial]  = start_edge;
+    trial_drain[trial]  = transfer_edge[0];
+    trial_high[trial]   = int'(counter_value[11]);
+    trial_fits[trial]   = 0;
+    for (int delay = 1; delay <= ACCEPT_MAX; delay++) begin
+      if (predicted_high(delay, start_edge, transfer_edge[0]) == trial_high[trial]) begin
+        trial_fits[trial] |= 1 << delay;
+      end
+    end
+
+    batch_clear();
+    batch_add(ADDR_STATUS, 1'b0, '0);
+    batch_expect(1'b0, '0, 1'b0, $sformatf("STATUS after stall trial %0d", trial));
+    ahb_batch(1'b0);
+    status = batch_rdata[0];
+    if (status[1:0] != STATUS_READY[1:0]) begin
+      fail($sformatf("stall trial %0d: STATUS reads %08h, expected READY", trial, status));
+    end
+    note_stall(status, $sformatf("STATUS after stall trial %0d", trial));
+    trial_stall[trial] = status[2];
+
+    // Stop without pixels, which keeps the flag
+    drain_edge = -1;
+    pixel_from = -1;
+    pixel_to   = -1;
+    sink_mode  = SINK_HOLD;
+    write_okay(ADDR_CTRL, 32'd0);
+    wait_status(STATUS_IDLE, $sformatf("IDLE after stall trial %0d", trial));
+    expect_read(ADDR_STATUS, STATUS_IDLE | (status[2] ? STATUS_STALL : '0),
+                $sformatf("STATUS after the stop of stall trial %0d", trial));
+    records_open = 1'b0;
+  endtask
+
+  task automatic stall_sweep();
+    int     fits;
+    int     delay;
+    int     set_before;
+    int     set_at;
+    int     set_after;
+    longint last_refusal;
+    logic   wanted;
+
+    fits = '1;
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < STALL_TRIALS; trial++) begin
+      stall_trial(trial);
+      fits &= trial_fits[trial];
+    end
+
+    delay = 0;
+    for (int candidate = 1; candidate <= ACCEPT_MAX; candidate++) begin
+      if (fits[candidate]) begin
+        delay = (delay == 0) ? candidate : -1;
+      end
+    end
+    if (delay <= 0) begin
+      fail($sformatf("stall trials: REC_HIGH fits no single delay from the first transfer to the edge that takes the waiting record (delays %b)",
+                     fits[ACCEPT_MAX:1]));
+      return;
+    end
+
+    set_before = 0;
+    set_at     = 0;
+    set_after  = 0;
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < STALL_TRIALS; trial++) begin
+      last_refusal = trial_drain[trial] + delay - 1;
+      wanted       = (last_refusal > trial_start[trial]);
+      $display("stall trial %0d: drain from %0d edges before the start, REC_HIGH %0d, last refusal %0d edges after the start, REC_STALL %0d",
+               trial, trial_start[trial] - trial_drain[trial], trial_high[trial],
+               last_refusal - trial_start[trial], trial_stall[trial]);
+      if (last_refusal == trial_start[trial]) begin
+        set_at++;
+        if (trial_stall[trial] !== 1'b0) begin
+          fail($sformatf("stall trial %0d: a clear by RUN and a set at edge %0d, REC_STALL reads %0d: the clear must win",
+                         trial, trial_start[trial], trial_stall[trial]));
+        end
+      end else if (trial_stall[trial] !== wanted) begin
+        fail($sformatf("stall trial %0d: last refusal %0d edges after the start, REC_STALL reads %0d, expected %0d",
+                       trial, last_refusal - trial_start[trial], trial_stall[trial], wanted));
+      end
+      set_before += (last_refusal < trial_start[trial]) ? 1 : 0;
+      set_after  += wanted ? 1 : 0;
+    end
+    $display("stall trials: the FIFO takes the waiting record %0d edges after the first transfer, the last refusal falls before the start in %0d trials, at it in %0d and after it in %0d",
+             delay, set_before, set_at, set_after);
+    if (set_before == 0 || set_at == 0 || set_after == 0) begin
+      fail($sformatf("stall trials: the last refusal falls before the start in %0d trials, at it in %0d and after it in %0d, and each is needed",
+                     set_before, set_at, set_after));
+    end
+    check_bank("bank after the stall trials");
+  endtask
+
+  // =========================================================================
+  // REC_STALL set in mid-stream
+  // =========================================================================
+
+  // With the sink held, records that reach the FIFO one at a time enter at
+  // their nominal edges until it holds 265, so the next one is refused at
+  // its own nominal edge, which sets REC_STALL. STATUS is read during the
+  // stream, once by a read aimed at that edge or the one after it.
+  int     flag_zeros  = 0;
+  int     flag_ones   = 0;
+  int     flag_met    = 0;
+  int     flag_after  = 0;
+  int     flag_other  = 0;
+
+  task automatic check_flag_read(input logic [31:0] value, input longint refusal_edge, input bit aimed,
+                                 input string what);
+    longint sample_edge;
+    logic   wanted;
+
+    note_stall(value, what);
+    sample_edge = read_sample_edge(batch_phase_ns[0], batch_waits[0], cycle - HIGH_HISTORY + 2);
+    if (aimed && sample_edge != aim_edge) begin
+      fail($sformatf("case %s: the read aimed at edge %0d took its data at edge %0d (%0d wait states)", case_name,
+                     aim_edge - stream_base, sample_edge - stream_base, batch_waits[0]));
+    end
+    if (sample_edge < 0) begin
+      flag_other++;
+      return;
+    end
+    wanted = (sample_edge > refusal_edge);
+    if (sample_edge == refusal_edge) begin
+      flag_met++;
+    end else if (sample_edge == refusal_edge + 1) begin
+      flag_after++;
+    end
+    if (wanted) begin
+      flag_ones++;
+    end else begin
+      flag_zeros++;
+    end
+    if (value[2] !== wanted && sample_edge == refusal_edge) begin
+      fail($sformatf("case %s: STATUS read taken at edge %0d, at which the first refusal sets REC_STALL, reads %08h: a read that meets the set must return the value before it",
+                     case_name, sample_edge - stream_base, value));
+    end else if (value[2] !== wanted) begin
+      fail($sformatf("case %s: STATUS read taken at edge %0d reads REC_STALL %0d, the first refusal is at edge %0d",
+                     case_name, sample_edge - stream_base, value[2], refusal_edge - stream_base));
+    end
+  endtask
+
+  task automatic poll_stall_set(input longint refusal_edge);
+    logic [31:0] value;
+    bit          aimed;
+
+    flag_zeros = 0;
+    flag_ones  = 0;
+    flag_met   = 0;
+    flag_after = 0;
+    flag_other = 0;
+    aimed      = 1'b0;
+    /* verilator unroll_disable */
+    while (!stream_finished) begin
+      if (!aimed && $realtime + AIM_LEAD_NS > aim_phase_ns - 3.0 * HCLK_HALF_NS) begin
+        if ($realtime > aim_phase_ns - 3.0 * HCLK_HALF_NS) begin
+          abort($sformatf("case %s: the read aimed at edge %0d comes too late", case_name, aim_edge - stream_base));
+        end
+        #(aim_phase_ns - 3.0 * HCLK_HALF_NS - $realtime);
+        read_okay(ADDR_STATUS, value);
+        check_flag_read(value, refusal_edge, 1'b1, "STATUS read aimed at the first refusal");
+        aimed = 1'b1;
+      end else begin
+        read_okay(ADDR_STATUS, value);
+        check_flag_read(value, refusal_edge, 1'b0, "STATUS poll during the stream");
+      end
+    end
+    $display("case %s: first refusal at edge %0d, STATUS reads timed to the edge: %0d before it, %0d at it, %0d after it (%0d at the next edge), %0d not timed",
+             case_name, refusal_edge - stream_base, flag_zeros - flag_met, flag_met, flag_ones, flag_after, flag_other);
+    if (!aimed || flag_zeros == 0 || flag_ones == 0) begin
+      fail($sformatf("case %s: REC_STALL was not read both before and after the first refusal", case_name));
+    end
+  endtask
+
+  task automatic test_extreme();
+    longint entry [$];
+    int     nominal;
+    int     refusal_offset;
+
+    run_case("extreme");
+
+    // Nominal edges at which the records reach the FIFO
+    for (int index = 0; index < record_total; index++) begin
+      nominal = (expected[index][60:52] == 9'd511) ? LATENCY_LAST : LATENCY;
+      if (!expected[index][93]) begin
+        entry.push_back(longint'(expected[index][91:64]) + nominal - 1);
+      end
+    end
+    entry.sort();
+    if (entry.size() <= FIFO_RECORDS) begin
+      abort($sformatf("case extreme: %0d records, too few to fill the FIFO", entry.size()));
+    end
+    for (int index = 1; index <= FIFO_RECORDS; index++) begin
+      if (entry[index] == entry[index - 1]) begin
+        abort($sformatf("case extreme: two records reach the FIFO at edge %0d before it is full", entry[index]));
+      end
+    end
+    refusal_offset = int'(entry[FIFO_RECORDS]);
+
+    // The read meets the set in the first pass and follows it by one edge
+    // in the second
+    sink_hold = 1'b1;
+    /* verilator unroll_disable */
+    for (int pass = 0; pass < 2; pass++) begin
+      aim_offset = refusal_offset + pass;
+      start_case(1'b1, 1'b1);
+      poll_stall_set(stream_base + refusal_offset);
+      aim_offset = -1;
+      if (pass == 0 && flag_met == 0) begin
+        fail("case extreme: no STATUS read was taken at the edge of the first refusal");
+      end
+      if (pass == 1 && flag_after == 0) begin
+        fail("case extreme: no STATUS read was taken one edge after the first refusal");
+      end
+      finish_case();
+    end
+    sink_hold = 1'b0;
+  endtask
+
+  // Read STATUS until REC_STALL is set, while the stream runs
+  task automatic wait_stall_set(input string what);
+    logic [31:0] value;
+    /* verilator unroll_disable */
+    for (int poll = 0; poll < FLAG_POLLS; poll++) begin
+      if (!stream_running) begin
+        break;
+      end
+      read_okay(ADDR_STATUS, value);
+      note_stall(value, {"STATUS poll ", what});
+      if (value[2]) begin
+        return;
+      end
+    end
+    abort($sformatf("case %s: REC_STALL was not set %s", case_name, what));
   endtask
 
   task automatic test_regs();
@@ -1757,6 +2386,7 @@
     logic        error;
     int          accepted;
     int          refused;
+    string       response;
 
     load_case("short");
     require_single_swath();
@@ -1900,6 +2530,41 @@
     wait_hclk(SETTLE_HCLK);
     expect_reset_values("after a compute reset that follows a case");
     expect_counters_clear("counters after a compute reset that follows a case");
+
+    // A held storm sets REC_STALL, and a compute reset in mid-stream clears it
+    load_case("storm");
+    require_single_swath();
+    sink_hold = 1'b1;
+    start_case(1'b1, 1'b1);
+    wait_stall_set("before a compute reset");
+    #0.21 rst_n = 1'b0;
+    wait_clk(3);
+    records_open = 1'b0;
+    wait_clk(40);
+    stream_abort = 1'b1;
+    wait (stream_finished);
+    sink_hold = 1'b0;
+    sink_mode = SINK_READY;
+    wait_clk(6);
+
+    // A read whose address phase falls in the first cycle after the release
+    @(posedge hclk);
+    #0.37 rst_n = 1'b1;
+    batch_clear();
+    batch_add(ADDR_STATUS, 1'b0, '0);
+    ahb_batch(1'b1);
+    if (!batch_done[0]) begin
+      fail("STATUS read in the first cycle after a compute reset did not end");
+    end else if (!batch_error[0] && batch_rdata[0] != STATUS_IDLE) begin
+      fail($sformatf("STATUS read in the first cycle after a compute reset reads %08h, expected IDLE alone",
+                     batch_rdata[0]));
+    end
+    response = batch_error[0] ? "ERROR" : "OKAY";
+    $display("reset_compute: STATUS read in the first cycle after the reset that follows REC_STALL ended with %s",
+             response);
+    wait_hclk(SETTLE_HCLK);
+    expect_reset_values("after a compute reset that follows REC_STALL");
+    expect_counters_clear("counters after a compute reset that follows REC_STALL");
   endtask
 
   // Release the fabric reset and write NOISE in the same cycle or a few
@@ -1971,6 +2636,37 @@
       fail("the stream ended before the fabric resets were done");
     end
     finish_case();
+
+    // A held storm sets REC_STALL, which a fabric reset in mid-stream
+    // leaves as it is, because the flag is compute-side state
+    load_case("storm");
+    require_single_swath();
+    sink_hold = 1'b1;
+    start_case(1'b1, 1'b1);
+    wait_stall_set("before a fabric reset");
+    batch_clear();
+    batch_add(ADDR_STATUS, 1'b0, '0);
+    fork
+      ahb_batch(1'b0);
+      begin
+        wait_hclk(2);
+        #0.6 fabric_reset_assert();
+      end
+    join
+    wait_hclk(6);
+
+    // A read whose address phase falls in the first cycle after the release
+    @(posedge hclk);
+    #0.5 hresetn = 1'b1;
+    batch_clear();
+    batch_read_okay(ADDR_STATUS, STATUS_READY | STATUS_STALL, "STATUS read in the first cycle after a fabric reset");
+    ahb_batch(1'b1);
+    note_stall(batch_rdata[0], "STATUS read in the first cycle after a fabric reset");
+    if (!stream_running) begin
+      fail("the stream ended before the fabric reset that follows REC_STALL was done");
+    end
+    finish_case();
+    sink_hold = 1'b0;
   endtask
 
   // =========================================================================
@@ -2011,11 +2707,19 @@
 
   initial begin
     wait (powered);
-    if (test_name inside {"gaps", "storm", "framing", "stop_mid", "config", "extreme", "threshold"}) begin
+    if (test_name inside {"gaps", "storm", "framing", "stop_mid", "config", "threshold"}) begin
       run_case(test_name);
       conclude();
     end
   end
+
+  initial begin
+    wait (powered);
+    if (test_name == "extreme") begin
+      test_extreme();
+      conclude();
+    end
+  end
 
   initial begin
     wait (powered);
