Release 1.1: latched interlock flag, ILK_CLEAR in CMD and ILK_LATCHED in STATUS.

--- a/rtl/trs_csr.sv
+++ b/rtl/trs_csr.sv
@@ -28,6 +28,8 @@
   input  logic        reload_busy,
   input  logic        over_limit,
   input  logic        ilk_in,
+  input  logic        ilk_latched,
+  output logic        ilk_clear,
   input  logic [31:0] fire_count,
   input  logic [9:0]  burst_cycles,
   input  logic [8:0]  reload_words,
@@ -124,13 +126,14 @@
 
   assign sched_write = register_write && is_sched;
   assign bist_start  = register_write && is_control && (control_word == CMD) && control_wdata[0];
+  assign ilk_clear   = register_write && is_control && (control_word == CMD) && control_wdata[1];
 
   // ---------------------------------------------------------------------------
   // Reads
   // ---------------------------------------------------------------------------
 
   assign ctrl_value   = {20'd0, leak_rate_q, 2'd0, last_entry_q, arm_q};
-  assign status_value = {24'd0, ilk_in, over_limit, bist_fail, bist_refused, bist_done, bist_busy, reload_busy, running};
+  assign status_value = {23'd0, ilk_latched, ilk_in, over_limit, bist_fail, bist_refused, bist_done, bist_busy, reload_busy, running};
 
   always_ff @(posedge clk) begin
     case (control_word)
--- a/rtl/trs_top.sv
+++ b/rtl/trs_top.sv
@@ -46,6 +46,9 @@
   logic [3:0]        unit_rst_n_q;
 
   logic              ilk_in_q;
+  logic              ilk_latched_q;
+  logic              ilk_clear;
+  logic              interlock;
   logic              ilk_out_q;
 
   logic              access_request;
@@ -164,16 +167,26 @@
   // Trigger and interlock
   // ---------------------------------------------------------------------------
 
+  // The latched interlock holds the cut after ilk_in falls, until a clear
+  // while the registered ilk_in is low. A set wins over a clear.
   always_ff @(posedge clk) begin
     if (!unit_rst_n_q[CONTROL]) begin
-      ilk_in_q  <= 1'b0;
-      ilk_out_q <= 1'b0;
+      ilk_in_q      <= 1'b0;
+      ilk_latched_q <= 1'b0;
+      ilk_out_q     <= 1'b0;
     end else begin
-      ilk_in_q  <= ilk_in;
-      ilk_out_q <= ilk_in_q || over_limit;
+      ilk_in_q <= ilk_in;
+      if (ilk_in_q) begin
+        ilk_latched_q <= 1'b1;
+      end else if (ilk_clear) begin
+        ilk_latched_q <= 1'b0;
+      end
+      ilk_out_q <= interlock || over_limit;
     end
   end
 
+  assign interlock = ilk_in_q || ilk_latched_q;
+
   assign trig_out = fire_strobe && !test_mode;
   assign ilk_out  = ilk_out_q || test_mode;
 
@@ -224,6 +237,8 @@
     .reload_busy    (reload_busy),
     .over_limit     (over_limit),
     .ilk_in         (ilk_in_q),
+    .ilk_latched    (ilk_latched_q),
+    .ilk_clear      (ilk_clear),
     .fire_count     (fire_count),
     .burst_cycles   (burst_cycles),
     .reload_words   (reload_words),
@@ -379,7 +394,7 @@
       .fire_cycles_in      (fire_cycles),
       .fire_half_period_in (fire_half_period),
       .leak_rate_in        (leak_rate),
-      .cutoff_in           (ilk_in_q),
+      .cutoff_in           (interlock),
       .over_limit_in       (tile_over_limit[4*s +: 4]),
       .reload_data         (station_reload_data),
       .reload_valid        (tile_reload_valid[4*s +: 4]),
