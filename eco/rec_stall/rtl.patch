# ===========================================================================
# rtl.patch : STATUS.REC_STALL, sticky flag of records held back at the FIFO
# ===========================================================================
# Applied after the REC_HIGH patches.
diff --git a/rtl/top/lagoon_ddc.sv b/rtl/top/lagoon_ddc.sv
--- a/rtl/top/lagoon_ddc.sv
+++ b/rtl/top/lagoon_ddc.sv
@@ -521,6 +521,7 @@
   logic             merged_ready;
   logic             record_sent;
   logic [8:0]       held_count;
+  logic             record_stalled;
 
   rec_merge u_rec_merge (
     .clk            (clk),
@@ -548,6 +549,9 @@
     .held_count  (held_count)
   );
 
+  // The merge tree offers a record that the record FIFO does not take
+  assign record_stalled = merged_valid && !merged_ready;
+
   // ===========================================================================
   // Registers and AHB crossing
   // ===========================================================================
@@ -587,6 +591,7 @@
     .record_dropped    (record_dropped),
     .record_sent       (record_sent),
     .held_count        (held_count),
+    .record_stalled    (record_stalled),
     .cfg_step          (cfg_step),
     .cfg_adapt         (cfg_adapt),
     .cfg_grad_gain     (cfg_grad_gain),
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -34,6 +34,7 @@
   input  logic [TILES-1:0]  record_dropped,
   input  logic              record_sent,
   input  logic [8:0]        held_count,
+  input  logic              record_stalled,
 
   output logic [3:0]        cfg_step,
   output logic              cfg_adapt,
@@ -155,6 +156,23 @@
   end
 
   // ===========================================================================
+  // Record stall flag
+  // ===========================================================================
+
+  // Sticky: set at an edge at which the merge tree offers a record that
+  // the record FIFO does not take, cleared with the counters at start,
+  // which wins over a set at the same edge.
+  logic record_stall;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || start) begin
+      record_stall <= 1'b0;
+    end else if (record_stalled) begin
+      record_stall <= 1'b1;
+    end
+  end
+
+  // ===========================================================================
   // Register reads
   // ===========================================================================
 
@@ -162,7 +180,7 @@
 
   always_comb begin
     register_data = ({32{access_address == ADDRESS_CTRL}}      & {31'd0, run}) |
-                    ({32{access_address == ADDRESS_STATUS}}    & {30'd0, status_idle, status_ready}) |
+                    ({32{access_address == ADDRESS_STATUS}}    & {29'd0, record_stall, status_idle, status_ready}) |
                     ({32{access_address == ADDRESS_ADAPT}}     & {27'd0, adapt_pending}) |
                     ({32{access_address == ADDRESS_NOISE}}     & {16'd0, noise_pending}) |
                     ({32{access_address == ADDRESS_PIX_DROP}}  & pixel_drop_count) |
