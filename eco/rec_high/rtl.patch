# ===========================================================================
# rtl.patch : REC_HIGH register, record FIFO occupancy and decode
# ===========================================================================
diff --git a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -98,7 +98,7 @@ module ahb_slave
 
   assign is_id  = (phase_address == 12'h000);
   assign mapped = (phase_address <= 12'h018) ||
-                  ((phase_address >= 12'h020) && (phase_address <= 12'h040)) ||
+                  ((phase_address >= 12'h020) && (phase_address <= 12'h044)) ||
                   phase_address[11];
 
   assign refused = (phase_size != 3'd2) || (phase_address[1:0] != 2'd0) || !mapped;
diff --git a/rtl/top/lagoon_ddc.sv b/rtl/top/lagoon_ddc.sv
--- a/rtl/top/lagoon_ddc.sv
+++ b/rtl/top/lagoon_ddc.sv
@@ -520,6 +520,7 @@ module lagoon_ddc
   logic [REC_W-1:0] merged_data;
   logic             merged_ready;
   logic             record_sent;
+  logic [8:0]       held_count;
 
   rec_merge u_rec_merge (
     .clk            (clk),
@@ -543,7 +544,8 @@ module lagoon_ddc
     .rec_valid   (rec_valid),
     .rec_data    (rec_data),
     .rec_ready   (rec_ready),
-    .record_sent (record_sent)
+    .record_sent (record_sent),
+    .held_count  (held_count)
   );
 
   // ===========================================================================
@@ -584,6 +586,7 @@ module lagoon_ddc
     .frame_error       (frame_error),
     .record_dropped    (record_dropped),
     .record_sent       (record_sent),
+    .held_count        (held_count),
     .cfg_step          (cfg_step),
     .cfg_adapt         (cfg_adapt),
     .cfg_grad_gain     (cfg_grad_gain),
diff --git a/rtl/top/rec_fifo.sv b/rtl/top/rec_fifo.sv
--- a/rtl/top/rec_fifo.sv
+++ b/rtl/top/rec_fifo.sv
@@ -16,7 +16,8 @@ module rec_fifo
   output logic             rec_valid,
   output logic [REC_W-1:0] rec_data,
   input  logic             rec_ready,
-  output logic             record_sent
+  output logic             record_sent,
+  output logic [8:0]       held_count
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -64,6 +65,17 @@ module rec_fifo
 
   assign from_queue = out_free && !queue_empty;
 
+  // Records held: queue, spill, SRAM read in flight and output register.
+  // The sum is registered, so that the high-water compare starts from a
+  // flop: a one-cycle sum and compare missed the clock by 63 ps at SS.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      held_count <= '0;
+    end else begin
+      held_count <= {5'd0, queue_count} + spill_count + {8'd0, spill_inflight} + {8'd0, rec_valid};
+    end
+  end
+
   // A read only in a cycle with no write, and only if the queue has room
   // for it and for the read already in flight
   assign refill = (spill_count != '0) && !to_spill &&
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -33,6 +33,7 @@ module reg_file
   input  logic              frame_error,
   input  logic [TILES-1:0]  record_dropped,
   input  logic              record_sent,
+  input  logic [8:0]        held_count,
 
   output logic [3:0]        cfg_step,
   output logic              cfg_adapt,
@@ -49,6 +50,7 @@ module reg_file
   localparam logic [9:0] ADDRESS_FRAME_ERR = 10'h006;
   localparam logic [9:0] ADDRESS_REC_DROP  = 10'h008;
   localparam logic [9:0] ADDRESS_REC_COUNT = 10'h010;
+  localparam logic [9:0] ADDRESS_REC_HIGH  = 10'h011;
 
   // ===========================================================================
   // Settings
@@ -138,6 +140,20 @@ module reg_file
     end
   end
 
+  // ===========================================================================
+  // Record FIFO high-water mark
+  // ===========================================================================
+
+  logic [8:0] record_high;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || start) begin
+      record_high <= '0;
+    end else if (held_count > record_high) begin
+      record_high <= held_count;
+    end
+  end
+
   // ===========================================================================
   // Register reads
   // ===========================================================================
@@ -151,7 +167,8 @@ module reg_file
                     ({32{access_address == ADDRESS_NOISE}}     & {16'd0, noise_pending}) |
                     ({32{access_address == ADDRESS_PIX_DROP}}  & pixel_drop_count) |
                     ({32{access_address == ADDRESS_FRAME_ERR}} & frame_error_count) |
-                    ({32{access_address == ADDRESS_REC_COUNT}} & record_count);
+                    ({32{access_address == ADDRESS_REC_COUNT}} & record_count) |
+                    ({32{access_address == ADDRESS_REC_HIGH}}  & {23'd0, record_high});
     for (int tile = 0; tile < TILES; tile++) begin
       register_data = register_data |
                       ({32{access_address == ADDRESS_REC_DROP + 10'(tile)}} & record_drop_count[tile]);
