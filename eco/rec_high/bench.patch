# ===========================================================================
# bench.patch : REC_HIGH checks in the testbench
# ===========================================================================
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -32,6 +32,21 @@
   localparam int BURST_MINIMUM  = 200;
   localparam int BURST_DELAY    = 3;
   localparam int BURST_STALL    = 12;
+  localparam int FIFO_RECORDS   = 265;
+  localparam int COUNTERS       = 12;
+  localparam int MAX_POLLS      = 512;
+  localparam int HIGH_HISTORY   = 128;
+  // The compute cycle in which an access is performed is not visible at
+  // the ports, and the interface description does not give it. The model
+  // of REC_HIGH reads takes it from the crossing of release 1.0, which the
+  // ECO leaves as it is: the request is launched at the second hclk edge
+  // after the address phase, crosses a two-flop synchronizer, is taken at
+  // the next clk edge and performed in the cycle after, so that the read
+  // data is taken at the fourth clk edge after the launch. Such a read
+  // ends after five wait states.
+  localparam int CROSS_LAUNCH_HCLK = 2;
+  localparam int CROSS_SAMPLE_CLK  = 4;
+  localparam int CROSS_WAITS       = 5;
 
   localparam real HCLK_HALF_NS  = 2.0;
   localparam real DRIVE_DELAY_NS = 0.2;
@@ -47,6 +62,7 @@
   localparam logic [11:0] ADDR_FRAME_ERR = 12'h018;
   localparam logic [11:0] ADDR_REC_DROP  = 12'h020;
   localparam logic [11:0] ADDR_REC_COUNT = 12'h040;
+  localparam logic [11:0] ADDR_REC_HIGH  = 12'h044;
   localparam logic [11:0] ADDR_BANK      = 12'h800;
 
   localparam logic [31:0] ID_VALUE       = 32'h4444_0100 | 32'(TAPS);
@@ -67,6 +83,7 @@
   localparam int SINK_STALLS    = 1;
   localparam int SINK_REACTIVE  = 2;
   localparam int SINK_BURST     = 3;
+  localparam int SINK_HOLD      = 4;
 
   // =========================================================================
   // Design under test
@@ -214,6 +231,7 @@
   logic        batch_done       [MAX_BATCH];
   int          batch_waits      [MAX_BATCH];
   longint      batch_cycle      [MAX_BATCH];
+  real         batch_phase_ns   [MAX_BATCH];
   int          batch_count   = 0;
   bit          batch_go      = 1'b0;
   bit          batch_aligned = 1'b0;
@@ -341,6 +359,9 @@
           batch_cycle[data_index] = cycle;
         end
         data_index = (address_index < batch_count) ? address_index : -1;
+        if (data_index >= 0) begin
+          batch_phase_ns[data_index] = $realtime;
+        end
         #(DRIVE_DELAY_NS);
         if (data_index >= 0) begin
           hwdata = batch_wdata[data_index];
@@ -612,6 +633,8 @@
   bit     backpressure       = 1'b0;
   int     stall_offset [4];
   int     reactive_offset    = 0;
+  bit     sink_hold          = 1'b0;
+  int     case_sink          = SINK_READY;
 
   // Burst sink
   bit          burst_sink       = 1'b0;
@@ -625,6 +648,33 @@
   int          burst_taken      = 0;
   int          burst_peak       = 0;
 
+  // FIFO backlog from the nominal arrival of each record
+  bit          backlog_on       = 1'b0;
+  int          backlog_next     = 0;
+  int          backlog_arrived  = 0;
+  int          backlog_peak     = 0;
+
+  // REC_HIGH read during the case
+  logic [31:0] high_polls [MAX_POLLS];
+  int          high_poll_count  = 0;
+
+  // REC_HIGH modelled edge by edge from the ports, for cases in which
+  // every record enters the FIFO at its nominal edge
+  bit          high_model_on    = 1'b0;
+  bit          high_model_run   = 1'b0;
+  bit          high_model_exact = 1'b0;
+  int          high_model_next  = 0;
+  int          model_held       = 0;
+  int          model_registered = 0;
+  int          model_high       = 0;
+  longint      model_first_edge = 0;
+  int          model_high_at [HIGH_HISTORY];
+  real         model_edge_ns [HIGH_HISTORY];
+  int          high_reads_timed = 0;
+  int          high_reads_met   = 0;
+  int          high_reads_other = 0;
+  int          high_met_total   = 0;
+
   initial begin
     for (int stall = 0; stall < 4; stall++) begin
       long_stall_at[stall]  = -1;
@@ -661,6 +711,15 @@
     burst_due          = 0;
     burst_taken        = 0;
     burst_peak         = 0;
+    backlog_on         = 1'b0;
+    backlog_next       = 0;
+    backlog_arrived    = 0;
+    backlog_peak       = 0;
+    high_poll_count    = 0;
+    high_model_run     = 1'b0;
+    high_reads_timed   = 0;
+    high_reads_met     = 0;
+    high_reads_other   = 0;
   endtask
 
   // Records of a tile must be a subsequence of its expected list. Entries
@@ -760,6 +819,9 @@
       SINK_REACTIVE: begin
         rec_ready <= rec_valid & ~rec_ready;
       end
+      SINK_HOLD: begin
+        rec_ready <= 1'b0;
+      end
       SINK_BURST: begin
         if (burst_seen_edge < 0 && rec_valid && rec_data == burst_head) begin
           burst_seen_edge = cycle;
@@ -790,6 +852,136 @@
     end
   endtask
 
+  // A record enters the FIFO one edge before an always-ready sink would
+  // take it. That holds only while no merge stage holds a record back, so
+  // the peak is exact only for cases of lone records and one-tile bursts.
+  task automatic track_backlog();
+    int nominal;
+    while (backlog_next < record_total) begin
+      nominal = (expected[backlog_next][60:52] == 9'd511) ? LATENCY_LAST : LATENCY;
+      if (stream_base + longint'(expected[backlog_next][91:64]) + nominal - 1 > cycle) begin
+        break;
+      end
+      if (!expected[backlog_next][93]) begin
+        backlog_arrived++;
+      end
+      backlog_next++;
+    end
+    if (backlog_arrived - received_total > backlog_peak) begin
+      backlog_peak = backlog_arrived - received_total;
+    end
+  endtask
+
+  // Expected REC_HIGH after each edge, as the interface description gives
+  // it (section 4.2): a record accepted from the merge tree at an edge is
+  // held from that edge and a record transferred at rec_* leaves at the
+  // edge that transfers it; the registered occupancy takes the count one
+  // edge later and REC_HIGH the edge after that. A record reaches the
+  // FIFO one edge before an always-ready sink would take it (section 8 of
+  // the specification) while no merge stage holds it back, that is while
+  // no two records are due at one edge, and while the FIFO takes every
+  // record. The model is left out from the first edge at which that may
+  // fail, and is used only until the stream ends, before any flush record.
+  // The case starts with the counters read as cleared and the FIFO empty.
+  task automatic model_rec_high();
+    int arrived;
+    int sent;
+    int nominal;
+    longint entry_edge;
+
+    if (stream_request && !stream_running) begin
+      high_model_run   = 1'b1;
+      high_model_exact = 1'b1;
+      high_model_next  = 0;
+      model_held       = 0;
+      model_registered = 0;
+      model_high       = 0;
+      model_first_edge = cycle;
+    end else if (high_model_run) begin
+      arrived = 0;
+      /* verilator unroll_disable */
+      for (int index = high_model_next; index < record_total; index++) begin
+        if (stream_base + longint'(expected[index][91:64]) + LATENCY - 1 > cycle) begin
+          break;
+        end
+        nominal    = (expected[index][60:52] == 9'd511) ? LATENCY_LAST : LATENCY;
+        entry_edge = stream_base + longint'(expected[index][91:64]) + nominal - 1;
+        if (entry_edge == cycle && !expected[index][93]) begin
+          arrived++;
+        end
+      end
+      while (high_model_next < record_total &&
+             stream_base + longint'(expected[high_model_next][91:64]) + LATENCY_LAST - 1 <= cycle) begin
+        high_model_next++;
+      end
+      if ((arrived > 1 || model_held + arrived >= FIFO_RECORDS - 1) && high_model_exact) begin
+        high_model_exact = 1'b0;
+        $display("case %s: %0d records due at the FIFO at edge %0d with %0d held, the REC_HIGH model is left out from there",
+                 case_name, arrived, cycle - stream_base, model_held);
+      end
+      sent = (rec_valid && rec_ready) ? 1 : 0;
+      if (model_registered > model_high) begin
+        model_high = model_registered;
+      end
+      model_registered = model_held;
+      model_held       = model_held + arrived - sent;
+    end
+    model_high_at[cycle % HIGH_HISTORY] = model_high;
+    model_edge_ns[cycle % HIGH_HISTORY] = $realtime;
+  endtask
+
+  // A REC_HIGH read against the model: the edge at which the compute side
+  // takes the read data follows from the address phase as the crossing
+  // constants say. The read must return the value before that edge's
+  // update. A read whose launch falls on a clk edge, or that took other
+  // than the usual wait states, is not timed.
+  task automatic check_high_read(input logic [31:0] value, input real phase_ns, input int waits);
+    real    launch_ns;
+    longint first_edge;
+    longint sample_edge;
+    longint back;
+    bit     on_edge;
+    int     high_before;
+    int     high_after;
+
+    if (!high_model_run || !high_model_exact) begin
+      return;
+    end
+    launch_ns  = phase_ns + real'(CROSS_LAUNCH_HCLK) * 2.0 * HCLK_HALF_NS;
+    first_edge = -1;
+    on_edge    = 1'b0;
+    back       = (cycle - model_first_edge < HIGH_HISTORY - 1) ? cycle - model_first_edge : HIGH_HISTORY - 1;
+    /* verilator unroll_disable */
+    for (longint edge_index = cycle; edge_index >= cycle - back; edge_index--) begin
+      if (model_edge_ns[edge_index % HIGH_HISTORY] > launch_ns + 0.0005) begin
+        first_edge = edge_index;
+      end else begin
+        on_edge = (model_edge_ns[edge_index % HIGH_HISTORY] > launch_ns - 0.0005);
+        break;
+      end
+    end
+    sample_edge = first_edge + CROSS_SAMPLE_CLK - 1;
+    if (waits != CROSS_WAITS || on_edge || first_edge < 0 || first_edge <= model_first_edge ||
+        sample_edge > cycle || cycle - first_edge >= HIGH_HISTORY - 1) begin
+      high_reads_other++;
+      return;
+    end
+    high_before = model_high_at[(sample_edge - 1) % HIGH_HISTORY];
+    high_after  = model_high_at[sample_edge % HIGH_HISTORY];
+    high_reads_timed++;
+    if (high_after != high_before) begin
+      high_reads_met++;
+      high_met_total++;
+    end
+    if (int'(value) != high_before && high_after != high_before) begin
+      fail($sformatf("case %s: REC_HIGH read taken at edge %0d, which raises REC_HIGH from %0d to %0d, reads %0d: a read that meets an update must return the value before it",
+                     case_name, sample_edge - stream_base, high_before, high_after, value));
+    end else if (int'(value) != high_before) begin
+      fail($sformatf("case %s: REC_HIGH read taken at edge %0d reads %0d, expected %0d", case_name,
+                     sample_edge - stream_base, value, high_before));
+    end
+  endtask
+
   task automatic drive_stream();
     int          index;
     logic [163:0] line;
@@ -806,6 +998,7 @@
         long_stall_at[stall] = backpressure ? stream_base + stall_offset[stall] : -1;
       end
       reactive_from = backpressure ? stream_base + reactive_offset : 0;
+      backlog_on    = 1'b1;
     end
 
     if (stream_running && cycle == stream_base) begin
@@ -865,6 +1058,12 @@
     if (sink_mode == SINK_BURST && stream_running) begin
       track_burst();
     end
+    if (backlog_on) begin
+      track_backlog();
+    end
+    if (high_model_on) begin
+      model_rec_high();
+    end
     next_sink_ready();
     drive_stream();
   end
@@ -920,7 +1119,7 @@
   // Case sequences
   // =========================================================================
 
-  logic [31:0] counter_value [11];
+  logic [31:0] counter_value [COUNTERS];
 
   task automatic program_bank();
     /* verilator unroll_disable */
@@ -963,14 +1162,15 @@
       batch_add(ADDR_REC_DROP + 12'(4 * tile), 1'b0, '0);
     end
     batch_add(ADDR_REC_COUNT, 1'b0, '0);
-    for (int index = 0; index < 11; index++) begin
+    batch_add(ADDR_REC_HIGH, 1'b0, '0);
+    for (int index = 0; index < COUNTERS; index++) begin
       batch_checked[index]    = 1'b1;
       batch_want_error[index] = 1'b0;
       batch_want_data[index]  = 1'b0;
       batch_what[index]       = "counter read";
     end
     ahb_batch(1'b0);
-    for (int index = 0; index < 11; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       counter_value[index] = batch_rdata[index];
     end
   endtask
@@ -978,7 +1178,7 @@
   task automatic expect_counters_clear(input string what);
     read_counters();
     /* verilator unroll_disable */
-    for (int index = 0; index < 11; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       if (counter_value[index] != '0) begin
         fail($sformatf("%s: counter at %03h reads %0d, expected 0", what, batch_addr[index], counter_value[index]));
       end
@@ -1041,10 +1241,14 @@
     end else if (burst_sink) begin
       sink_mode         = SINK_BURST;
       latency_checked   = 1'b1;
+    end else if (sink_hold) begin
+      sink_mode         = SINK_HOLD;
+      latency_checked   = 1'b0;
     end else begin
       sink_mode         = SINK_READY;
       latency_checked   = 1'b1;
     end
+    case_sink = sink_mode;
 
     records_open = 1'b1;
     write_okay(ADDR_CTRL, 32'd1);
@@ -1124,12 +1328,79 @@
     if (counter_value[10] != 32'(received_total)) begin
       fail($sformatf("case %s: REC_COUNT is %0d, the sink took %0d", case_name, counter_value[10], received_total));
     end
+    check_rec_high();
 
     check_bank({"case ", case_name});
     $display("case %s: %0d of %0d records received, %0d dropped, %0d lone records timed, %0d of them behind a backlog",
              case_name, received_total, record_total, drops, lone_checked, lone_behind);
   endtask
 
+  // REC_HIGH against what the sink allowed. An always-ready sink takes
+  // each record from the output register at the edge after it enters, so
+  // the FIFO never holds more than one. A held sink leaves every record
+  // that reached the FIFO in it until the release.
+  task automatic check_rec_high();
+    int high;
+    int wanted;
+    high = int'(counter_value[11]);
+
+    case (case_sink)
+      SINK_READY: wanted = (received_total > 0) ? 1 : 0;
+      SINK_HOLD:  wanted = (received_total < FIFO_RECORDS) ? received_total : FIFO_RECORDS;
+      SINK_BURST: wanted = backlog_peak;
+      default:    wanted = -1;
+    endcase
+    if (wanted >= 0 && high != wanted) begin
+      fail($sformatf("case %s: REC_HIGH is %0d, expected %0d (%0d records received)", case_name, high,
+                     wanted, received_total));
+    end
+    if (high > FIFO_RECORDS || (received_total > 0 && high == 0)) begin
+      fail($sformatf("case %s: REC_HIGH is %0d with %0d records received", case_name, high, received_total));
+    end
+
+    /* verilator unroll_disable */
+    for (int poll = 0; poll < high_poll_count; poll++) begin
+      if (int'(high_polls[poll]) > high) begin
+        fail($sformatf("case %s: REC_HIGH read %0d during the case, above its final %0d", case_name,
+                       high_polls[poll], high));
+      end
+    end
+    if (high_poll_count > 0) begin
+      $display("case %s: REC_HIGH %0d, read %0d times during the stream, last %0d", case_name, high,
+               high_poll_count, high_polls[high_poll_count - 1]);
+    end else begin
+      $display("case %s: REC_HIGH %0d", case_name, high);
+    end
+  endtask
+
+  // Read REC_HIGH until the stream ends. It must never fall.
+  task automatic poll_rec_high();
+    logic [31:0] value;
+    /* verilator unroll_disable */
+    while (!stream_finished && high_poll_count < MAX_POLLS) begin
+      read_okay(ADDR_REC_HIGH, value);
+      check_high_read(value, batch_phase_ns[0], batch_waits[0]);
+      if (high_poll_count > 0 && value < high_polls[high_poll_count - 1]) begin
+        fail($sformatf("case %s: REC_HIGH fell from %0d to %0d during the stream", case_name,
+                       high_polls[high_poll_count - 1], value));
+      end
+      high_polls[high_poll_count] = value;
+      high_poll_count++;
+    end
+    if (high_poll_count < 2) begin
+      fail($sformatf("case %s: REC_HIGH read only %0d times during the stream", case_name, high_poll_count));
+    end
+    if (high_model_on) begin
+      high_model_run = 1'b0;
+      $display("case %s: REC_HIGH reads timed to the edge: %0d, %0d of them at an edge that raises REC_HIGH, %0d not timed",
+               case_name, high_reads_timed, high_reads_met, high_reads_other);
+      if (high_reads_met == 0) begin
+        fail($sformatf("case %s: no REC_HIGH read was taken at an edge that raises REC_HIGH (%0d timed), so the order of a read and an update went unchecked",
+                       case_name, high_reads_timed));
+      end
+    end
+  endtask
+
   task automatic run_case(input string name);
     load_case(name);
     start_case(1'b1, 1'b0);
@@ -1212,6 +1483,7 @@
     load_case("storm");
     backpressure = 1'b1;
     start_case(1'b1, 1'b0);
+    poll_rec_high();
     finish_case();
     backpressure = 1'b0;
 
@@ -1219,10 +1491,12 @@
     // and no record is lost
     load_case("burst");
     find_burst();
-    burst_sink = 1'b1;
+    burst_sink    = 1'b1;
+    high_model_on = 1'b1;
     start_case(1'b1, 1'b1);
+    poll_rec_high();
     finish_case();
-    burst_sink = 1'b0;
+    burst_sink    = 1'b0;
 
     if (burst_low_cycles != BURST_STALL) begin
       fail($sformatf("case burst: rec_ready was low for %0d cycles, planned %0d", burst_low_cycles, BURST_STALL));
@@ -1236,6 +1510,27 @@
     end
     $display("case burst: %0d records of tile %0d on adjacent triggers, stall of %0d cycles from edge %0d, peak backlog %0d",
              burst_length, burst_tile, burst_low_cycles, burst_seen_edge + BURST_DELAY + 1 - stream_base, burst_peak);
+
+    // rec_ready held low until the block is idle: the burst fits in the
+    // FIFO and the storm fills it
+    sink_hold = 1'b1;
+    start_case(1'b1, 1'b1);
+    poll_rec_high();
+    finish_case();
+    high_model_on = 1'b0;
+    if (received_total != record_total) begin
+      fail($sformatf("case burst with the sink held: %0d of %0d records received", received_total, record_total));
+    end
+    $display("case burst: %0d REC_HIGH reads in all were taken at an edge that raises REC_HIGH", high_met_total);
+
+    load_case("storm");
+    start_case(1'b1, 1'b1);
+    poll_rec_high();
+    finish_case();
+    sink_hold = 1'b0;
+    if (received_total <= FIFO_RECORDS) begin
+      fail($sformatf("case storm with the sink held: %0d records received, too few to fill the FIFO", received_total));
+    end
   endtask
 
   task automatic test_regs();
@@ -1250,6 +1545,7 @@
     batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
     batch_read_okay(ADDR_ADAPT, 32'd0, "ADAPT reset value");
     batch_read_okay(ADDR_NOISE, 32'd0, "NOISE reset value");
+    batch_read_okay(ADDR_REC_HIGH, 32'd0, "REC_HIGH reset value");
     ahb_batch(1'b0);
     if (batch_waits[0] != 0) begin
       fail($sformatf("ID read took %0d wait states", batch_waits[0]));
@@ -1285,6 +1581,8 @@
       batch_write_okay(ADDR_REC_DROP + 12'(4 * tile), 32'hFFFF_FFFF, "REC_DROP write");
     end
     batch_write_okay(ADDR_REC_COUNT, 32'hFFFF_FFFF, "REC_COUNT write");
+    batch_write_okay(ADDR_REC_HIGH, 32'hFFFF_FFFF, "REC_HIGH write");
+    batch_read_okay(ADDR_REC_HIGH, 32'd0, "REC_HIGH after a write");
     batch_read_okay(ADDR_ID, ID_VALUE, "ID after a write");
     batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
     ahb_batch(1'b0);
@@ -1332,7 +1630,7 @@
     // Transfers that end with ERROR and change nothing
     batch_clear();
     batch_refused(12'h01C, 1'b0, "unmapped read");
-    batch_refused(12'h044, 1'b1, "unmapped write");
+    batch_refused(12'h048, 1'b1, "unmapped write");
     batch_refused(12'h400, 1'b0, "unmapped read");
     batch_refused(12'h7FC, 1'b1, "unmapped write");
     batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_ADAPT, 1'b1, 3'd0, 32'h0000_0003);
@@ -1489,6 +1787,8 @@
     batch_refused(bank_address(3, 0), 1'b0, "BANK read during a compute reset");
     batch_refused(ADDR_CTRL, 1'b1, "CTRL write during a compute reset");
     batch_read_okay(ADDR_ID, ID_VALUE, "ID during a compute reset");
+    batch_refused(ADDR_REC_HIGH, 1'b0, "REC_HIGH read during a compute reset");
+    batch_refused(ADDR_REC_HIGH, 1'b1, "REC_HIGH write during a compute reset");
     ahb_batch(1'b0);
     if (batch_waits[0] != 0 || batch_waits[5] != 0) begin
       fail("ID read took wait states during a compute reset");
@@ -1591,6 +1891,15 @@
     // A new start runs the case in full
     start_case(1'b1, 1'b1);
     finish_case();
+
+    // The case leaves REC_HIGH at 1, which a compute reset clears
+    @(posedge clk);
+    #0.19 rst_n = 1'b0;
+    wait_clk(8);
+    #0.37 rst_n = 1'b1;
+    wait_hclk(SETTLE_HCLK);
+    expect_reset_values("after a compute reset that follows a case");
+    expect_counters_clear("counters after a compute reset that follows a case");
   endtask
 
   // Release the fabric reset and write NOISE in the same cycle or a few
