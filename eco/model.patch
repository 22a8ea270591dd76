Release 1.1 reference model: latched interlock flag, cut and ilk_out from the input register OR the flag, ILK_CLEAR at edge W, STATUS bit 8.

--- a/model/trs_model.sv
+++ b/model/trs_model.sv
@@ -79,6 +79,13 @@
     end
   endtask
 
+  // CMD write executed at edge W. BIST starts are given by the bench, which
+  // sees whether they were accepted.
+  task automatic command(longint edge_index, logic [31:0] data);
+    if (data[CMD_ILK_CLEAR])
+      transmit.clear_interlock(edge_index);
+  endtask
+
   task automatic schedule_written();
     schedule_known = 1'b1;
   endtask
@@ -109,12 +116,15 @@
       value[STATUS_BIST_DONE]    = bist_done;
       value[STATUS_BIST_REFUSED] = bist_refused;
       value[STATUS_BIST_FAIL]    = bist_fail();
+      value[STATUS_ILK_IN]       = transmit.cutoff_pipe[0];
+      value[STATUS_ILK_LATCHED]  = transmit.ilk_latched;
       // busy flags, report and interlock move with traffic
       mask[STATUS_RUNNING]     = 1'b0;
       mask[STATUS_RELOAD_BUSY] = 1'b0;
       mask[STATUS_BIST_BUSY]   = 1'b0;
       mask[STATUS_OVER_LIMIT]  = 1'b0;
       mask[STATUS_ILK_IN]      = 1'b0;
+      mask[STATUS_ILK_LATCHED] = 1'b0;
     end
     else if (address == ADDR_RELOAD_WORDS)
       value = reload_seen ? RELOAD_WORDS : 0;
@@ -136,6 +146,33 @@
     end
   endtask
 
+  // The interlock bits of a STATUS read granted after one of the edges
+  // first to last are fixed when they stood still over all of them
+  task automatic interlock_status(longint first_edge, longint last_edge, inout logic [31:0] value,
+                                  inout logic [31:0] mask);
+    bit known;
+    bit registered;
+    bit latched;
+    bit steady;
+    bit first_registered;
+    bit first_latched;
+    steady = 1'b1;
+    for (longint e = first_edge; e <= last_edge && steady; e++) begin
+      transmit.interlock_after(e, known, registered, latched);
+      if (e == first_edge) begin
+        first_registered = registered;
+        first_latched    = latched;
+      end
+      steady = known && registered == first_registered && latched == first_latched;
+    end
+    if (!steady)
+      return;
+    value[STATUS_ILK_IN]      = first_registered;
+    value[STATUS_ILK_LATCHED] = first_latched;
+    mask[STATUS_ILK_IN]       = 1'b1;
+    mask[STATUS_ILK_LATCHED]  = 1'b1;
+  endtask
+
   function automatic bit bist_fail();
     for (int m = 0; m < PATTERNS; m++)
       if (fail_map[m] != 0)
--- a/model/trs_model_pkg.sv
+++ b/model/trs_model_pkg.sv
@@ -27,6 +27,8 @@
   localparam int FIRE_TO_LOAD     = 4;
   // Registered ilk_in (edge I) to cluster cutoff register (edge I + 3)
   localparam int CUTOFF_TO_CLUSTER = 3;
+  // Edges of interlock history kept for STATUS snapshots
+  localparam int INTERLOCK_HISTORY = 4096;
   // Channel cut register to the sequencer input register
   localparam int REPORT_TO_SEQUENCER = 4;
   // First clk edge after the rst_n release to the edge at which the channels
@@ -64,6 +66,10 @@
   localparam int STATUS_BIST_FAIL    = 5;
   localparam int STATUS_OVER_LIMIT   = 6;
   localparam int STATUS_ILK_IN       = 7;
+  localparam int STATUS_ILK_LATCHED  = 8;
+
+  // CMD bits
+  localparam int CMD_ILK_CLEAR       = 1;
 
   // --------------------------------------------------------------------------
   // Pattern entry and schedule fields
--- a/model/trs_model_transmit.sv
+++ b/model/trs_model_transmit.sv
@@ -37,9 +37,21 @@
   int unsigned pending_cycles;
   int unsigned pending_half;
 
-  // Cutoff pipeline: input register, station, tile entry, cluster
+  // Cutoff pipeline: input register, station, tile entry, cluster. The
+  // stations take the input register OR the latched flag.
   bit cutoff_pipe [CUTOFF_TO_CLUSTER + 1];
 
+  // Latched interlock and the edges W of clears still to come
+  bit     ilk_latched;
+  longint clear_edges [$];
+  longint last_edge;
+  bit     last_report;
+
+  // Input register and flag after each recent edge
+  longint history_edge       [INTERLOCK_HISTORY];
+  bit     history_registered [INTERLOCK_HISTORY];
+  bit     history_latched    [INTERLOCK_HISTORY];
+
   // Report pipeline: cluster OR, tile output, station, then the sequencer
   // input register as report
   bit report_pipe [REPORT_TO_SEQUENCER - 1];
@@ -68,6 +80,9 @@
     end
     foreach (cutoff_pipe[k])
       cutoff_pipe[k] = 1'b0;
+    ilk_latched = 1'b0;
+    last_report = 1'b0;
+    clear_edges.delete();
     foreach (report_pipe[k])
       report_pipe[k] = 1'b0;
     expected_drive   = '0;
@@ -87,7 +102,10 @@
       width[i]     = '0;
       allowance[i] = '0;
     end
+    foreach (history_edge[k])
+      history_edge[k] = NEVER;
     leak_rate = 0;
+    last_edge = 0;
     reset_state();
   end
 
@@ -143,6 +161,8 @@
   // values before the edge, as the hardware does.
   task automatic step(longint edge_index, bit ilk_sample);
     bit          cutoff;
+    bit          interlock;
+    bit          clear;
     bit          tick;
     bit          load;
     bit          cut_seen;
@@ -152,19 +172,36 @@
     logic [15:0] limit;
     int unsigned sum;
 
-    cutoff = cutoff_pipe[CUTOFF_TO_CLUSTER];
-    tick   = leak_tick(edge_index);
-    load   = pending && edge_index == pending_edge;
+    cutoff    = cutoff_pipe[CUTOFF_TO_CLUSTER];
+    tick      = leak_tick(edge_index);
+    load      = pending && edge_index == pending_edge;
+    interlock = cutoff_pipe[0] | ilk_latched;
+
+    clear = 1'b0;
+    while (clear_edges.size() != 0 && clear_edges[0] <= edge_index) begin
+      if (clear_edges[0] == edge_index)
+        clear = 1'b1;
+      void'(clear_edges.pop_front());
+    end
 
-    ilk_out = cutoff_pipe[0] | report;
-    report  = report_pipe[REPORT_TO_SEQUENCER - 2];
+    ilk_out     = interlock | report;
+    last_report = report;
+    report      = report_pipe[REPORT_TO_SEQUENCER - 2];
     for (int k = REPORT_TO_SEQUENCER - 2; k > 0; k--)
       report_pipe[k] = report_pipe[k - 1];
     report_pipe[0] = any_cut;
 
-    for (int k = CUTOFF_TO_CLUSTER; k > 0; k--)
+    for (int k = CUTOFF_TO_CLUSTER; k > 1; k--)
       cutoff_pipe[k] = cutoff_pipe[k - 1];
+    cutoff_pipe[1] = interlock;
+
+    // a set wins over a clear in the same cycle
+    if (cutoff_pipe[0])
+      ilk_latched = 1'b1;
+    else if (clear)
+      ilk_latched = 1'b0;
     cutoff_pipe[0] = ilk_sample;
+    record_interlock(edge_index);
 
     cut_seen = 1'b0;
     for (int i = 0; i < ELEMENTS; i++) begin
@@ -223,6 +260,56 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Latched interlock
+  // --------------------------------------------------------------------------
+
+  // CMD write with ILK_CLEAR executed at edge W. It acts when the input
+  // register was low before W.
+  task automatic clear_interlock(longint edge_index);
+    clear_edges.push_back(edge_index);
+  endtask
+
+  // A clear that the bench saw only as ilk_out falling after this edge,
+  // W + 1, where the register port leaves a choice of edges. The flag, the
+  // station register and ilk_out are taken back to what the clear at W gives.
+  task automatic clear_seen(longint edge_index, output bit valid);
+    bit registered_w;
+    bit registered_before;
+    bit latched;
+    bit known_w;
+    bit known_before;
+    interlock_after(edge_index - 1, known_w, registered_w, latched);
+    interlock_after(edge_index - 2, known_before, registered_before, latched);
+    valid = edge_index == last_edge && known_w && known_before && !registered_w && !registered_before;
+    if (!valid)
+      return;
+    ilk_latched    = 1'b0;
+    cutoff_pipe[1] = 1'b0;
+    ilk_out        = last_report;
+    for (longint e = edge_index - 1; e <= edge_index; e++)
+      history_latched[e % INTERLOCK_HISTORY] = 1'b0;
+  endtask
+
+  task automatic record_interlock(longint edge_index);
+    int slot;
+    slot = int'(edge_index % INTERLOCK_HISTORY);
+    history_edge[slot]       = edge_index;
+    history_registered[slot] = cutoff_pipe[0];
+    history_latched[slot]    = ilk_latched;
+    last_edge                = edge_index;
+  endtask
+
+  // STATUS bits 7 and 8 as they stood after an edge
+  task automatic interlock_after(longint edge_index, output bit known, output bit registered,
+                                 output bit latched);
+    int slot;
+    slot       = int'(edge_index % INTERLOCK_HISTORY);
+    known      = edge_index >= 0 && history_edge[slot] == edge_index;
+    registered = history_registered[slot];
+    latched    = history_latched[slot];
+  endtask
+
+  // --------------------------------------------------------------------------
   // Queries
   // --------------------------------------------------------------------------
 
