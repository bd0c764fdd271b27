# ===========================================================================
# bench.patch : REC_HIGH checks in the testbench
# ===========================================================================
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -32,6 +32,9 @@
   localparam int BURST_MINIMUM  = 200;
   localparam int BURST_DELAY    = 3;
   localparam int BURST_STALL    = 12;
+  localparam int FIFO_RECORDS   = 265;
+  localparam int COUNTERS       = 12;
+  localparam int MAX_POLLS      = 512;
 
   localparam real HCLK_HALF_NS  = 2.0;
   localparam real DRIVE_DELAY_NS = 0.2;
@@ -47,6 +50,7 @@
   localparam logic [11:0] ADDR_FRAME_ERR = 12'h018;
   localparam logic [11:0] ADDR_REC_DROP  = 12'h020;
   localparam logic [11:0] ADDR_REC_COUNT = 12'h040;
+  localparam logic [11:0] ADDR_REC_HIGH  = 12'h044;
   localparam logic [11:0] ADDR_BANK      = 12'h800;
 
   localparam logic [31:0] ID_VALUE       = 32'h4444_0100 | 32'(TAPS);
@@ -67,6 +71,7 @@
   localparam int SINK_STALLS    = 1;
   localparam int SINK_REACTIVE  = 2;
   localparam int SINK_BURST     = 3;
+  localparam int SINK_HOLD      = 4;
 
   // =========================================================================
   // Design under test
@@ -612,6 +617,8 @@
   bit     backpressure       = 1'b0;
   int     stall_offset [4];
   int     reactive_offset    = 0;
+  bit     sink_hold          = 1'b0;
+  int     case_sink          = SINK_READY;
 
   // Burst sink
   bit          burst_sink       = 1'b0;
@@ -625,6 +632,16 @@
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
   initial begin
     for (int stall = 0; stall < 4; stall++) begin
       long_stall_at[stall]  = -1;
@@ -661,6 +678,11 @@
     burst_due          = 0;
     burst_taken        = 0;
     burst_peak         = 0;
+    backlog_on         = 1'b0;
+    backlog_next       = 0;
+    backlog_arrived    = 0;
+    backlog_peak       = 0;
+    high_poll_count    = 0;
   endtask
 
   // Records of a tile must be a subsequence of its expected list. Entries
@@ -760,6 +782,9 @@
       SINK_REACTIVE: begin
         rec_ready <= rec_valid & ~rec_ready;
       end
+      SINK_HOLD: begin
+        rec_ready <= 1'b0;
+      end
       SINK_BURST: begin
         if (burst_seen_edge < 0 && rec_valid && rec_data == burst_head) begin
           burst_seen_edge = cycle;
@@ -790,6 +815,26 @@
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
   task automatic drive_stream();
     int          index;
     logic [163:0] line;
@@ -806,6 +851,7 @@
         long_stall_at[stall] = backpressure ? stream_base + stall_offset[stall] : -1;
       end
       reactive_from = backpressure ? stream_base + reactive_offset : 0;
+      backlog_on    = 1'b1;
     end
 
     if (stream_running && cycle == stream_base) begin
@@ -865,6 +911,9 @@
     if (sink_mode == SINK_BURST && stream_running) begin
       track_burst();
     end
+    if (backlog_on) begin
+      track_backlog();
+    end
     next_sink_ready();
     drive_stream();
   end
@@ -920,7 +969,7 @@
   // Case sequences
   // =========================================================================
 
-  logic [31:0] counter_value [11];
+  logic [31:0] counter_value [COUNTERS];
 
   task automatic program_bank();
     /* verilator unroll_disable */
@@ -963,14 +1012,15 @@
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
@@ -978,7 +1028,7 @@
   task automatic expect_counters_clear(input string what);
     read_counters();
     /* verilator unroll_disable */
-    for (int index = 0; index < 11; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       if (counter_value[index] != '0) begin
         fail($sformatf("%s: counter at %03h reads %0d, expected 0", what, batch_addr[index], counter_value[index]));
       end
@@ -1041,10 +1091,14 @@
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
@@ -1124,12 +1178,69 @@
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
+  endtask
+
   task automatic run_case(input string name);
     load_case(name);
     start_case(1'b1, 1'b0);
@@ -1212,6 +1323,7 @@
     load_case("storm");
     backpressure = 1'b1;
     start_case(1'b1, 1'b0);
+    poll_rec_high();
     finish_case();
     backpressure = 1'b0;
 
@@ -1221,6 +1333,7 @@
     find_burst();
     burst_sink = 1'b1;
     start_case(1'b1, 1'b1);
+    poll_rec_high();
     finish_case();
     burst_sink = 1'b0;
 
@@ -1236,6 +1349,25 @@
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
+    if (received_total != record_total) begin
+      fail($sformatf("case burst with the sink held: %0d of %0d records received", received_total, record_total));
+    end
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
@@ -1250,6 +1382,7 @@
     batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
     batch_read_okay(ADDR_ADAPT, 32'd0, "ADAPT reset value");
     batch_read_okay(ADDR_NOISE, 32'd0, "NOISE reset value");
+    batch_read_okay(ADDR_REC_HIGH, 32'd0, "REC_HIGH reset value");
     ahb_batch(1'b0);
     if (batch_waits[0] != 0) begin
       fail($sformatf("ID read took %0d wait states", batch_waits[0]));
@@ -1285,6 +1418,8 @@
       batch_write_okay(ADDR_REC_DROP + 12'(4 * tile), 32'hFFFF_FFFF, "REC_DROP write");
     end
     batch_write_okay(ADDR_REC_COUNT, 32'hFFFF_FFFF, "REC_COUNT write");
+    batch_write_okay(ADDR_REC_HIGH, 32'hFFFF_FFFF, "REC_HIGH write");
+    batch_read_okay(ADDR_REC_HIGH, 32'd0, "REC_HIGH after a write");
     batch_read_okay(ADDR_ID, ID_VALUE, "ID after a write");
     batch_read_okay(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
     ahb_batch(1'b0);
@@ -1332,7 +1467,7 @@
     // Transfers that end with ERROR and change nothing
     batch_clear();
     batch_refused(12'h01C, 1'b0, "unmapped read");
-    batch_refused(12'h044, 1'b1, "unmapped write");
+    batch_refused(12'h048, 1'b1, "unmapped write");
     batch_refused(12'h400, 1'b0, "unmapped read");
     batch_refused(12'h7FC, 1'b1, "unmapped write");
     batch_add_raw(1'b1, TRANS_NONSEQ, ADDR_ADAPT, 1'b1, 3'd0, 32'h0000_0003);
@@ -1489,6 +1624,8 @@
     batch_refused(bank_address(3, 0), 1'b0, "BANK read during a compute reset");
     batch_refused(ADDR_CTRL, 1'b1, "CTRL write during a compute reset");
     batch_read_okay(ADDR_ID, ID_VALUE, "ID during a compute reset");
+    batch_refused(ADDR_REC_HIGH, 1'b0, "REC_HIGH read during a compute reset");
+    batch_refused(ADDR_REC_HIGH, 1'b1, "REC_HIGH write during a compute reset");
     ahb_batch(1'b0);
     if (batch_waits[0] != 0 || batch_waits[5] != 0) begin
       fail("ID read took wait states during a compute reset");
@@ -1591,6 +1728,15 @@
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
