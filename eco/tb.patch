Release 1.1 testbench: the interlock stays cut until ILK_CLEAR, with runs of the clear's edges, resets, BIST commands and the port crossing.

--- a/tb/trs_tb.sv
+++ b/tb/trs_tb.sv
@@ -25,6 +25,11 @@
   localparam int  ACK_LOW_EDGES       = 3;
   localparam int  CSR_TIMEOUT         = 4000;
   localparam int  REPORT_LIMIT        = 12;
+  localparam int  PORT_REST_EDGES     = 4;
+  localparam int  RESET_TAKE_EDGE     = 6;
+  localparam int  CLEAR_SEARCH        = 40;
+  localparam int  CLEAR_TO_DRIVE      = 5;
+  localparam int  SAMPLE_TO_DRIVE     = 5;
 
   localparam logic [2*ELEMENTS-1:0] EVEN_BITS = {ELEMENTS{2'b01}};
 
@@ -100,6 +105,7 @@
   bit                    ilk_check     = 1'b0;
   bit                    strobe_check  = 1'b0;
   bit                    master_abort  = 1'b0;
+  bit                    master_holds  = 1'b0;
   int unsigned           rx_mode       = 0;
 
   // Values the DUT sampled at the last clk edge
@@ -119,6 +125,20 @@
   logic [RX_BITS-1:0]    rx_seen_zero     = '0;
   int unsigned           rx_compared      = 0;
 
+  // Register port timing. taken_edge is the first clk edge after the
+  // reg_clk edge Q0 that took the last timed request, and a CMD write acts
+  // clear_offset edges later, at edge W.
+  longint                taken_edge       = -1;
+  longint                ack_edge         = -1;
+  int                    clear_offset     = -1;
+  event                  request_taken;
+  longint                reg_edge_clk [$];
+
+  // Clears seen only on ilk_out, at edges W that the port allows
+  bit                    clear_watch      = 1'b0;
+  longint                clear_allowed [$];
+  longint                clears_seen   [$];
+
   // --------------------------------------------------------------------------
   // Reporting
   // --------------------------------------------------------------------------
@@ -243,10 +263,25 @@
     if (rx_check)
       check_receive();
 
+    if (clear_watch && rst_n === 1'b1 && ilk_out === 1'b0 && model.transmit.ilk_out === 1'b1)
+      take_clear(edge_index);
+
     if (ilk_check && ilk_out !== model.transmit.ilk_out)
       fail($sformatf("ilk_out %b, expected %b", ilk_out, model.transmit.ilk_out));
   end
 
+  task automatic take_clear(longint edge_index);
+    bit allowed;
+    bit valid;
+    allowed = 1'b0;
+    foreach (clear_allowed[k])
+      allowed |= clear_allowed[k] == edge_index - 1;
+    model.transmit.clear_seen(edge_index, valid);
+    if (!allowed || !valid)
+      fail($sformatf("ilk_out fell after edge %0d, with no clear allowed at edge %0d", edge_index, edge_index - 1));
+    clears_seen.push_back(edge_index - 1);
+  endtask
+
   task automatic report_drive_mismatch(longint edge_index);
     int shown;
     drive_errors++;
@@ -317,6 +352,7 @@
       return;
     end
     acknowledged = 1'b1;
+    ack_edge     = edge_count;
     rdata        = csr_rdata;
     csr_req      = 1'b0;
     waited       = 0;
@@ -329,6 +365,11 @@
   task automatic csr_write_register(logic [15:0] address, logic [31:0] data);
     logic [31:0] rdata;
     bit          acknowledged;
+    longint      execute_edge;
+    if (address == ADDR_CMD && data[CMD_ILK_CLEAR]) begin
+      command_write(data, acknowledged, execute_edge);
+      return;
+    end
     csr_transfer(1'b1, address, data, rdata, acknowledged);
     if (acknowledged)
       model.write_register(address, data);
@@ -344,10 +385,14 @@
     logic [31:0] expected;
     logic [31:0] mask;
     bit          acknowledged;
+    longint      first_edge;
+    first_edge = edge_count;
     csr_transfer(1'b0, address, '0, data, acknowledged);
     if (!acknowledged)
       return;
     model.read_register(address, expected, mask);
+    if (address == ADDR_STATUS)
+      model.interlock_status(first_edge, ack_edge, expected, mask);
     if ((data & mask) !== (expected & mask))
       fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
   endtask
@@ -370,6 +415,85 @@
     csr_ack_previous = (csr_ack === 1'b1);
   end
 
+  // clk edge count at each reg_clk edge since both resets last ended
+  always @(posedge reg_clk) begin
+    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
+      reg_edge_clk.delete();
+    else if (reg_edge_clk.size() < 16)
+      reg_edge_clk.push_back(edge_count);
+  end
+
+  // A transfer raised once the port has rested, so that the next reg_clk
+  // edge takes it
+  task automatic timed_transfer(bit write, logic [15:0] address, logic [31:0] data,
+                                output logic [31:0] rdata, output bit acknowledged);
+    int rested;
+    rested = 0;
+    while (rested < PORT_REST_EDGES || reg_edge_clk.size() < RESET_TAKE_EDGE + 2) begin
+      @(negedge reg_clk);
+      rested = (csr_req === 1'b0 && csr_ack === 1'b0) ? rested + 1 : 0;
+    end
+    fork
+      csr_transfer(write, address, data, rdata, acknowledged);
+      begin
+        @(posedge csr_req);
+        @(posedge reg_clk);
+        taken_edge = edge_count + 1;
+        -> request_taken;
+      end
+    join
+  endtask
+
+  task automatic allow_clears(longint first_edge, longint last_edge);
+    for (longint e = first_edge; e <= last_edge; e++)
+      clear_allowed.push_back(e);
+    clear_watch = 1'b1;
+  endtask
+
+  task automatic end_clear_watch();
+    clear_watch = 1'b0;
+    clear_allowed.delete();
+    clears_seen.delete();
+  endtask
+
+  // The first clear that shows on ilk_out gives clear_offset. Later clears
+  // are handed to the model before their edge W.
+  task automatic command_write(logic [31:0] data, output bit acknowledged, output longint execute_edge);
+    logic [31:0] rdata;
+    bit          finding;
+    finding = data[CMD_ILK_CLEAR] && clear_offset < 0;
+    fork
+      timed_transfer(1'b1, ADDR_CMD, data, rdata, acknowledged);
+      begin
+        @(request_taken);
+        if (finding)
+          allow_clears(taken_edge, taken_edge + CLEAR_SEARCH);
+        else
+          model.command(taken_edge + clear_offset, data);
+      end
+    join
+    execute_edge = taken_edge + clear_offset;
+    if (finding) begin
+      execute_edge = -1;
+      if (clears_seen.size() == 1) begin
+        clear_offset = int'(clears_seen[0] - taken_edge);
+        execute_edge = clears_seen[0];
+        $display("ILK_CLEAR acts at edge W, %0d clk edges after the first clk edge that follows the request's reg_clk edge",
+                 clear_offset);
+      end
+      end_clear_watch();
+    end
+    if (acknowledged && execute_edge >= ack_edge)
+      fail($sformatf("CMD write acknowledged after edge %0d, not after its edge W %0d", ack_edge, execute_edge));
+  endtask
+
+  // A CTRL write acts at its own W, and the model takes it at the
+  // acknowledge, so it is kept clear of a strobe that falls due in between.
+  task automatic wait_strobe_clear(int margin);
+    if (model.sequencer.running && model.sequencer.latest - edge_count < margin)
+      wait_strobes(1, margin + 4000);
+  endtask
+
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
@@ -411,6 +535,8 @@
   endtask
 
   // Assert rst_n for its minimum length, checking the drive pins go idle.
+  // The model leaves reset at the release, so that it keeps an ilk_in pulse
+  // sampled in the first edges after it.
   // Receive traffic pauses from the assertion until the reset pipeline has
   // let go, because the valid registers stay cleared for a few edges after
   // the release and the data registers then hold what they had.
@@ -442,6 +568,7 @@
         #(length_ns);
         rst_n    = 1'b1;
         released = edge_count;
+        model.reset_clk_domain();
         -> clk_reset_released;
       end
       begin
@@ -475,7 +602,6 @@
     if (idle_edge - asserted > RESET_VALID_EDGES)
       $display("drv_out idle and rx_out_valid low after edge %0d, %0d edges after the assertion",
                idle_edge, idle_edge - asserted);
-    model.reset_clk_domain();
     model.transmit.reset_released(released + 1);
     for (int s = 0; s < RX_STAGES; s++)
       model.receive.known[s] = 1'b0;
@@ -723,13 +849,141 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Latched interlock
+  // --------------------------------------------------------------------------
+
+  // ilk_in high for a number of sampling edges, the first returned as I
+  task automatic pulse_interlock(int cycles, output longint sample_edge);
+    @(negedge clk);
+    ilk_in      = 1'b1;
+    sample_edge = edge_count + 1;
+    wait_edges(cycles);
+    ilk_in = 1'b0;
+  endtask
+
+  // ilk_in set so that edge first_edge is the first to sample the level
+  task automatic set_ilk_at(longint first_edge, bit level);
+    while (edge_count < first_edge - 1)
+      @(negedge clk);
+    if (edge_count != first_edge - 1)
+      fail($sformatf("ilk_in set after edge %0d, meant for edge %0d", edge_count, first_edge));
+    ilk_in = level;
+  endtask
+
+  task automatic check_interlock_bits(bit latched, bit registered, string what);
+    logic [31:0] status;
+    csr_read_register(ADDR_STATUS, status);
+    if (status[STATUS_ILK_LATCHED] !== latched || status[STATUS_ILK_IN] !== registered)
+      fail($sformatf("STATUS[8:7] %b%b %s, expected %b%b", status[STATUS_ILK_LATCHED], status[STATUS_ILK_IN],
+                     what, latched, registered));
+  endtask
+
+  // Edges from first to last at which ilk_out was low and at which a drive
+  // pair was live, with the first of each
+  task automatic watch_outputs(longint first_edge, longint last_edge, output int ilk_low,
+                               output longint first_low, output int live, output longint first_live);
+    ilk_low    = 0;
+    live       = 0;
+    first_low  = -1;
+    first_live = -1;
+    @(negedge clk);
+    while (edge_count < first_edge)
+      @(negedge clk);
+    while (edge_count <= last_edge) begin
+      if (ilk_out === 1'b0) begin
+        if (first_low < 0)
+          first_low = edge_count;
+        ilk_low++;
+      end
+      if (drv_out !== '0) begin
+        if (first_live < 0)
+          first_live = edge_count;
+        live++;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // One-cycle pulse, flag read back, then a clear with ilk_in low
+  task automatic latch_and_clear(string what);
+    longint sample_edge;
+    bit     acknowledged;
+    longint execute_edge;
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    check_interlock_bits(1'b1, 1'b0, {"after a one-cycle ilk_in pulse ", what});
+    command_write(32'h2, acknowledged, execute_edge);
+    if (execute_edge < 0)
+      fail({"ILK_CLEAR did not show on ilk_out ", what});
+    check_interlock_bits(1'b0, 1'b0, {"after ILK_CLEAR ", what});
+  endtask
+
+  // A clear during a firing whose drives are live at W + 5
+  task automatic clear_and_resume(logic [31:0] command, string what);
+    bit     acknowledged;
+    longint execute_edge;
+    longint resumed;
+    resumed = -1;
+    fork
+      command_write(command, acknowledged, execute_edge);
+      begin
+        @(request_taken);
+        @(negedge clk);
+        while (drv_out === '0 && edge_count < taken_edge + CLEAR_SEARCH + 16)
+          @(negedge clk);
+        if (drv_out !== '0)
+          resumed = edge_count;
+      end
+    join
+    if (execute_edge < 0)
+      fail($sformatf("no clear seen %s", what));
+    else if (resumed != execute_edge + CLEAR_TO_DRIVE)
+      fail($sformatf("drives resumed after edge %0d %s, expected W + %0d = %0d",
+                     resumed, what, CLEAR_TO_DRIVE, execute_edge + CLEAR_TO_DRIVE));
+    else
+      $display("ILK_CLEAR %s at edge W %0d, drives live again after edge W + %0d", what, execute_edge,
+               resumed - execute_edge);
+  endtask
+
+  // A clear with ilk_in sampled high from edge W + first_high up to
+  // W + first_low - 1, with ilk_out and the drives watched around W
+  task automatic clear_racing(int first_high, int first_low, output longint execute_edge,
+                              output int ilk_low, output longint first_low_edge,
+                              output int live, output longint first_live_edge);
+    bit acknowledged;
+    fork
+      command_write(32'h2, acknowledged, execute_edge);
+      begin
+        @(request_taken);
+        fork
+          watch_outputs(taken_edge + clear_offset - 4, taken_edge + clear_offset + 12,
+                        ilk_low, first_low_edge, live, first_live_edge);
+          begin
+            set_ilk_at(taken_edge + clear_offset + first_high, 1'b1);
+            set_ilk_at(taken_edge + clear_offset + first_low, 1'b0);
+          end
+        join
+      end
+    join
+  endtask
+
+  // --------------------------------------------------------------------------
   // registers
   // --------------------------------------------------------------------------
 
+  localparam int CROSSING_CLEARS = 12;
+
   task automatic test_registers();
     logic [31:0] value;
     logic [15:0] unmapped [12];
     int unsigned word;
+    longint      sample_edge;
+    longint      execute_edge;
+    bit          acknowledged;
+    realtime     taken_time;
+    realtime     phase;
+    realtime     earliest;
+    realtime     latest;
 
     // reset values
     check_status_zero("after reset");
@@ -795,6 +1049,54 @@
       csr_check(unmapped[k], "unmapped address");
     end
 
+    // bit 8 is LEAK_RATE[0] in CTRL and the flag in STATUS
+    ilk_check = 1'b1;
+    csr_write_register(ADDR_CTRL, 32'h0000_0100);
+    check_status_zero("with LEAK_RATE 1");
+    csr_write_register(ADDR_CTRL, 32'h0000_0000);
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    csr_check(ADDR_CTRL, "CTRL with the flag set");
+    csr_check(ADDR_STATUS, "STATUS with the flag set");
+
+    // bit 1 written to every other control word leaves the flag
+    for (logic [15:0] a = ADDR_CTRL; a <= ADDR_CTRL + 16'd7; a++)
+      if (a != ADDR_CMD)
+        csr_write_register(a, 32'h0000_0002);
+    csr_check(ADDR_CTRL, "CTRL with LAST 1");
+    csr_check(ADDR_STATUS, "STATUS after bit 1 written to the control words");
+    csr_write_register(ADDR_CTRL, 32'h0000_0000);
+
+    // ILK_CLEAR taken at stepped clk phases against reg_clk
+    earliest = 1.0e9;
+    latest   = 0.0;
+    for (int k = 0; k < CROSSING_CLEARS; k++) begin
+      if (k > 0) begin
+        pulse_interlock(1, sample_edge);
+        repeat (k % 3) @(negedge reg_clk);
+      end
+      fork
+        command_write(32'h2, acknowledged, execute_edge);
+        begin
+          @(request_taken);
+          taken_time = $realtime;
+          @(posedge clk);
+          phase = $realtime - taken_time;
+          if (phase < earliest)
+            earliest = phase;
+          if (phase > latest)
+            latest = phase;
+        end
+      join
+      if (execute_edge < 0 || !acknowledged)
+        fail($sformatf("ILK_CLEAR %0d not seen", k));
+      csr_check(ADDR_STATUS, $sformatf("STATUS after ILK_CLEAR %0d", k));
+      if (k == 0)
+        csr_check(ADDR_CMD, "CMD after ILK_CLEAR");
+    end
+    $display("%0d clears crossed with the first clk edge %0.3f to %0.3f ns after the request's reg_clk edge, each acting at W",
+             CROSSING_CLEARS, earliest, latest);
+
     // nothing moved
     check_status_zero("at the end");
     csr_check(ADDR_CTRL, "CTRL at the end");
@@ -1017,9 +1319,19 @@
     longint      sample_edge;
     longint      idle_edge;
     logic [31:0] status;
+    bit          acknowledged;
+    longint      execute_edge;
+    int          ilk_low;
+    longint      first_low;
+    int          live;
+    longint      first_live;
 
     run_bist(0);
 
+    // a one-cycle ilk_in pulse is latched until ILK_CLEAR
+    ilk_check = 1'b1;
+    latch_and_clear("while idle");
+
     // over-limit crossing, no leak: allowance 1 passes at 257 on-cycles
     hot = '{3, 200, 401, ELEMENTS - 150, ELEMENTS - 2};
     foreach (hot[k])
@@ -1040,6 +1352,23 @@
     if (ilk_out !== 1'b1)
       fail("ilk_out low while elements are cut");
 
+    // the flag cleared under an over-limit cut: ilk_out stays high
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    fork
+      command_write(32'h2, acknowledged, execute_edge);
+      begin
+        @(request_taken);
+        watch_outputs(taken_edge, taken_edge + clear_offset + 12, ilk_low, first_low, live, first_live);
+      end
+    join
+    if (ilk_low != 0)
+      fail($sformatf("ilk_out low after edge %0d with an over-limit cut standing", first_low));
+    csr_read_register(ADDR_STATUS, status);
+    if (status[STATUS_ILK_LATCHED:STATUS_OVER_LIMIT] !== 3'b001)
+      fail($sformatf("STATUS[8:6] %b after ILK_CLEAR under an over-limit cut, expected 001",
+                     status[STATUS_ILK_LATCHED:STATUS_OVER_LIMIT]));
+
     // leak every cycle empties the accumulators and releases the cut. The
     // model takes the new rate at the acknowledge, after the hardware, so
     // ilk_out is not compared until both have drained.
@@ -1070,11 +1399,20 @@
       fail($sformatf("ilk_in cut after %0d cycles, limit 6", idle_edge - sample_edge + 1));
     $display("ilk_in cut every drive %0d cycles after its sampling edge", idle_edge - sample_edge + 1);
     csr_read_register(ADDR_STATUS, status);
-    if (status[STATUS_ILK_IN] !== 1'b1)
-      fail("STATUS.ILK_IN low while ilk_in is high");
+    if (status[STATUS_ILK_IN] !== 1'b1 || status[STATUS_ILK_LATCHED] !== 1'b1)
+      fail($sformatf("STATUS[8:7] %b while ilk_in is high, expected 11", status[STATUS_ILK_LATCHED:STATUS_ILK_IN]));
     if (ilk_out !== 1'b1)
       fail("ilk_out low while ilk_in is high");
+
+    // the drives stay idle after ilk_in falls, until ILK_CLEAR
     ilk_in = 1'b0;
+    repeat (40) begin
+      @(negedge clk);
+      if (drv_out !== '0 || ilk_out !== 1'b1)
+        fail("drives or ilk_out released by the fall of ilk_in");
+    end
+    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
+    clear_and_resume(32'h2, "after ilk_in fell");
     wait_quiet(4000);
 
     // test_mode holds every drive and trig_out low and ilk_out high
@@ -1122,6 +1460,203 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // cutoff, latched interlock
+  // --------------------------------------------------------------------------
+
+  // Pattern 1 of the cutoff run drives one element of every cluster without
+  // gaps, so a drive window shows at W + 5. Bursts of 2,400 cycles alternate
+  // therapy and imaging, 2,600 cycles apart.
+  localparam int LATCH_CYCLES   = 200;
+  localparam int LATCH_HALF     = 6;
+  localparam int LATCH_INTERVAL = 2600;
+
+  task automatic test_interlock();
+    longint      sample_edge;
+    longint      idle_edge;
+    longint      execute_edge;
+    longint      first_low;
+    longint      first_live;
+    longint      snapshot_taken [7];
+    logic [1:0]  snapshot_bits  [7];
+    logic [31:0] data;
+    int          ilk_low;
+    int          live;
+    int          snapshot_offset;
+    bit          acknowledged;
+    bit          known;
+    bit          registered;
+    bit          latched;
+
+    write_schedule(0, 1, 1'b1, LATCH_CYCLES, LATCH_HALF, 0, LATCH_INTERVAL);
+    write_schedule(1, 1, 1'b0, LATCH_CYCLES, LATCH_HALF, 0, LATCH_INTERVAL);
+    write_ctrl(1'b1, 1, 0);
+    ilk_check = 1'b1;
+    pulse_trigger();
+
+    // therapy burst: one-cycle pulse, cut from I + 5, cleared in the burst
+    wait_strobes(1, 4000);
+    wait_edges(30);
+    pulse_interlock(1, sample_edge);
+    while (drv_out !== '0 && edge_count < sample_edge + 16)
+      @(negedge clk);
+    idle_edge = edge_count;
+    if (idle_edge != sample_edge + SAMPLE_TO_DRIVE)
+      fail($sformatf("one-cycle ilk_in pulse at edge %0d idled the drives after edge %0d, expected I + %0d",
+                     sample_edge, idle_edge, SAMPLE_TO_DRIVE));
+    wait_edges(60);
+    check_interlock_bits(1'b1, 1'b0, "after a one-cycle pulse in a therapy burst");
+    clear_and_resume(32'h2, "in a therapy burst");
+
+    // a pulse that ends before W - 1 is cleared by the same write
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    check_interlock_bits(1'b1, 1'b0, "before a clear that a pulse races");
+    clear_racing(-3, -1, execute_edge, ilk_low, first_low, live, first_live);
+    if (first_low != execute_edge + 1 || first_live != execute_edge + CLEAR_TO_DRIVE)
+      fail($sformatf("pulse sampled from W - 3 to W - 2: ilk_out low after %0d, drives live after %0d, W %0d",
+                     first_low, first_live, execute_edge));
+    check_interlock_bits(1'b0, 1'b0, "after a clear that cleared an unread pulse");
+
+    // a pulse between two edges is not seen
+    @(negedge clk);
+    #(period_ns / 8.0);
+    ilk_in = 1'b1;
+    #(period_ns / 8.0);
+    ilk_in = 1'b0;
+    wait_edges(8);
+    if (ilk_out !== 1'b0)
+      fail("ilk_out high after a pulse that no edge sampled");
+    check_interlock_bits(1'b0, 1'b0, "after a pulse that no edge sampled");
+
+    // imaging firing: cleared in it, then latched again across the next
+    // strobe, which is still issued and counted
+    wait_strobes(1, LATCH_INTERVAL + 400);
+    wait_edges(30);
+    pulse_interlock(1, sample_edge);
+    wait_edges(20);
+    clear_and_resume(32'h2, "in an imaging firing");
+    while (edge_count < strobe_edges[$] + LATCH_INTERVAL - 100)
+      @(negedge clk);
+    pulse_interlock(1, sample_edge);
+    wait_strobes(1, 400);
+    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after a strobe under the flag");
+    csr_check(ADDR_STATUS, "STATUS after a strobe under the flag");
+    clear_and_resume(32'h2, "after a strobe under the flag");
+
+    // clear at W with ilk_in first sampled high at W - 1, W and W + 1, for
+    // one sampling edge and for three
+    for (int cycles = 3; cycles >= 1; cycles -= 2) begin
+      if (cycles == 1)
+        wait_strobes(1, LATCH_INTERVAL + 400);
+      for (int first_high = -1; first_high <= 1; first_high++) begin
+        pulse_interlock(1, sample_edge);
+        wait_edges(8);
+        clear_racing(first_high, first_high + cycles, execute_edge, ilk_low, first_low, live, first_live);
+        if (first_high < 1 && (ilk_low != 0 || live != 0))
+          fail($sformatf("ilk_in high for %0d edges from W%0d: ilk_out low %0d and drives live %0d cycles",
+                         cycles, first_high, ilk_low, live));
+        if (first_high == 1 && (ilk_low != 1 || first_low != execute_edge + 1 || live != 1
+                                || first_live != execute_edge + CLEAR_TO_DRIVE))
+          fail($sformatf("ilk_in sampled high from W + 1: ilk_out low %0d cycles from %0d, drives live %0d from %0d, W %0d",
+                         ilk_low, first_low, live, first_live, execute_edge));
+        $display("ILK_CLEAR with ilk_in sampled high %s from W %s %0d: ilk_out low %0d and drives live %0d cycles",
+                 cycles == 1 ? "once" : "three times", first_high < 0 ? "-" : "+",
+                 first_high < 0 ? -first_high : first_high, ilk_low, live);
+        check_interlock_bits(1'b1, 1'b0, $sformatf("after a clear met by ilk_in at W%0d", first_high));
+        clear_and_resume(32'h2, $sformatf("after the case W%0d", first_high));
+      end
+    end
+
+    // clear while ilk_in is high, then with the flag already 0
+    wait_strobes(1, LATCH_INTERVAL + 400);
+    wait_edges(20);
+    @(negedge clk);
+    ilk_in = 1'b1;
+    wait_edges(10);
+    command_write(32'h2, acknowledged, execute_edge);
+    if (!acknowledged)
+      fail("ILK_CLEAR while ilk_in is high not acknowledged");
+    check_interlock_bits(1'b1, 1'b1, "after ILK_CLEAR while ilk_in is high");
+    ilk_in = 1'b0;
+    wait_edges(10);
+    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
+    clear_and_resume(32'h2, "after ilk_in fell");
+    fork
+      command_write(32'h2, acknowledged, execute_edge);
+      begin
+        @(request_taken);
+        watch_outputs(taken_edge, taken_edge + clear_offset + 12, ilk_low, first_low, live, first_live);
+      end
+    join
+    if (!acknowledged || live != clear_offset + 13 || ilk_low != clear_offset + 13)
+      fail($sformatf("ILK_CLEAR with the flag at 0: acknowledged %b, drives live %0d and ilk_out low %0d of %0d cycles",
+                     acknowledged, live, ilk_low, clear_offset + 13));
+    csr_check(ADDR_CMD, "CMD after ILK_CLEAR");
+
+    // test_mode with the flag set: the flag outlasts it
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    drive_check = 1'b0;
+    ilk_check   = 1'b0;
+    test_mode   = 1'b1;
+    repeat (20) begin
+      @(negedge clk);
+      if (drv_out !== '0 || ilk_out !== 1'b1)
+        fail("test_mode does not hold the outputs with the flag set");
+    end
+    test_mode = 1'b0;
+    wait_edges(2);
+    drive_check = 1'b1;
+    ilk_check   = 1'b1;
+    wait_edges(20);
+    if (drv_out !== '0 || ilk_out !== 1'b1)
+      fail("the flag did not hold the cut after test_mode");
+    check_interlock_bits(1'b1, 1'b0, "after test_mode");
+    clear_and_resume(32'h2, "after test_mode");
+    wait_strobe_clear(200);
+    write_ctrl(1'b0, 1, 0);
+    wait_quiet(8000);
+
+    // STATUS bit 8 follows bit 7 by one edge: ilk_in first sampled at a
+    // stepped edge after the read is taken
+    for (int offset = 0; offset < 7; offset++) begin
+      fork
+        timed_transfer(1'b0, ADDR_STATUS, '0, data, acknowledged);
+        begin
+          @(request_taken);
+          set_ilk_at(taken_edge + offset, 1'b1);
+        end
+      join
+      snapshot_taken[offset] = taken_edge;
+      snapshot_bits[offset]  = data[STATUS_ILK_LATCHED:STATUS_ILK_IN];
+      ilk_in = 1'b0;
+      wait_edges(4);
+      command_write(32'h2, acknowledged, execute_edge);
+    end
+    snapshot_offset = -1;
+    for (int offset = 0; offset < 7; offset++) begin
+      if (snapshot_bits[offset] === 2'b01) begin
+        if (snapshot_offset >= 0)
+          fail("STATUS[8:7] read 01 at two offsets");
+        snapshot_offset = offset;
+      end
+    end
+    if (snapshot_offset < 0)
+      fail("STATUS[8:7] never read 01 in the cycle after ilk_in was first sampled high");
+    else begin
+      for (int offset = 0; offset < 7; offset++) begin
+        model.transmit.interlock_after(snapshot_taken[offset] + snapshot_offset, known, registered, latched);
+        if (!known || snapshot_bits[offset] !== {latched, registered})
+          fail($sformatf("STATUS[8:7] %b with ilk_in first sampled %0d edges after the read was taken, expected %b",
+                         snapshot_bits[offset], offset, {latched, registered}));
+      end
+      $display("STATUS[8:7] from ilk_in first sampled 0 to 6 edges after the read was taken: %b %b %b %b %b %b %b",
+               snapshot_bits[0], snapshot_bits[1], snapshot_bits[2], snapshot_bits[3], snapshot_bits[4],
+               snapshot_bits[5], snapshot_bits[6]);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // rxbus
   // --------------------------------------------------------------------------
 
@@ -1181,7 +1716,7 @@
   // --------------------------------------------------------------------------
 
   task automatic pulse_reg_reset(real length_ns);
-    master_abort = 1'b1;
+    master_abort = !master_holds;
     reg_rst_n    = 1'b0;
     fork
       #(length_ns);
@@ -1360,13 +1895,122 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Latched interlock under resets
+  // --------------------------------------------------------------------------
+
+  // A CMD write with ILK_CLEAR and the flag set, met by one reset alone.
+  // The reset is asserted a number of reg_clk edges after the request rises,
+  // or after clk edge W + offset of the first run when by_edge is set. An
+  // ilk_in pulse follows the reset, ahead of any repeat of the write, which
+  // the port takes at the sixth or seventh reg_clk edge after the release.
+  // The master holds the request through the reset, or lowers it at once.
+  task automatic clear_through_reset(bit clk_domain, logic [31:0] command, bit by_edge, int offset,
+                                     bit lowers, output bit repeated);
+    logic [31:0] rdata;
+    longint      sample_edge;
+    longint      first_run;
+    longint      asserted_edge;
+    longint      released_edge;
+    longint      ack_seen;
+    bit          acknowledged;
+    bit          first_seen;
+    int          repeats_seen;
+
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    first_run     = -1;
+    asserted_edge = -1;
+    released_edge = -1;
+    master_holds  = !lowers;
+    clear_watch   = 1'b1;
+    fork
+      begin
+        timed_transfer(1'b1, ADDR_CMD, command, rdata, acknowledged);
+        ack_seen = ack_edge;
+      end
+      begin
+        @(request_taken);
+        first_run = taken_edge + clear_offset;
+        clear_allowed.push_back(first_run);
+      end
+      begin
+        @(posedge csr_req);
+        if (by_edge) begin
+          wait (first_run >= 0);
+          while (edge_count < first_run + offset)
+            @(negedge clk);
+          #0.1;
+        end
+        else begin
+          repeat (offset) @(posedge reg_clk);
+          #1;
+        end
+        asserted_edge = edge_count;
+        if (clk_domain) begin
+          master_abort = lowers;
+          fork
+            pulse_clk_reset(RESET_NS);
+            begin
+              @(clk_reset_released);
+              released_edge = edge_count;
+              set_ilk_at(released_edge + 5, 1'b1);
+              set_ilk_at(released_edge + 8, 1'b0);
+            end
+          join
+          master_abort = 1'b0;
+          ilk_check    = 1'b1;
+        end
+        else begin
+          pulse_reg_reset(RESET_NS);
+          released_edge = edge_count;
+          pulse_interlock(3, sample_edge);
+        end
+        wait (reg_edge_clk.size() > RESET_TAKE_EDGE - 1);
+        clear_allowed.push_back(reg_edge_clk[RESET_TAKE_EDGE - 1] + 1 + clear_offset);
+        wait (reg_edge_clk.size() > RESET_TAKE_EDGE);
+        clear_allowed.push_back(reg_edge_clk[RESET_TAKE_EDGE] + 1 + clear_offset);
+      end
+    join
+    wait_edges(2 * CLEAR_TO_DRIVE);
+
+    // outcome: repeated unless the first run was acknowledged before the reset
+    first_seen   = 1'b0;
+    repeats_seen = 0;
+    foreach (clears_seen[k]) begin
+      if (clears_seen[k] == first_run)
+        first_seen = 1'b1;
+      else if (clears_seen[k] > released_edge)
+        repeats_seen++;
+    end
+    repeated = acknowledged && ack_seen > released_edge;
+    if (!clk_domain && asserted_edge > first_run + 1 && !first_seen)
+      fail($sformatf("ILK_CLEAR granted before reg_rst_n did not act at edge W %0d", first_run));
+    if (repeats_seen != (repeated ? 1 : 0))
+      fail($sformatf("%0d repeats of ILK_CLEAR seen after the reset, expected %0d", repeats_seen, repeated ? 1 : 0));
+    check_interlock_bits(!repeated, 1'b0, "after the reset and the pulse");
+    $display("%s asserted after edge W %s %0d of ILK_CLEAR: first run %s, %s",
+             clk_domain ? "rst_n" : "reg_rst_n", asserted_edge < first_run ? "-" : "+",
+             asserted_edge < first_run ? first_run - asserted_edge : asserted_edge - first_run,
+             first_seen ? "seen" : "not seen",
+             repeated ? "repeated, which clears the later pulse" : "not repeated, the later pulse stays latched");
+
+    end_clear_watch();
+    master_holds = 1'b0;
+    if (!repeated)
+      latch_and_clear("after the reset");
+  endtask
+
+  // --------------------------------------------------------------------------
   // reset_reg
   // --------------------------------------------------------------------------
 
   task automatic test_reset_reg();
-    int reg_cycles;
-    int ack_edges;
-    bit finished;
+    int          reg_cycles;
+    int          ack_edges;
+    bit          finished;
+    bit          repeated;
+    longint      sample_edge;
+    logic [31:0] status;
 
     run_bist(0);
     write_entry(3, 16, entry_word(16, 0, 16));
@@ -1403,6 +2047,49 @@
     csr_write_register(ADDR_CMD, 32'h1);
     held_acknowledge_reset(1'b0, ADDR_CTRL, 5, 301, entry_word(301, 7, 9), 1'b1);
     held_acknowledge_reset(1'b0, table_address(5, 301), 5, 302, entry_word(302, 8, 10), 1'b0);
+
+    // latched interlock. Repeats restart the bursts as they end, so that
+    // element 5 with delay 0 drives in every cycle.
+    for (int t = 0; t < TILES; t++)
+      write_entry(6, t * CHANNELS + 5, entry_word(t, 255, 255));
+    write_schedule(0, 6, 1'b0, 20, 100, 255, 4000);
+    write_ctrl(1'b1, 0, 0);
+    ilk_check = 1'b1;
+    pulse_trigger();
+    wait_strobes(1, 4000);
+    wait_edges(20);
+    latch_and_clear("under reg_rst_n tests");
+
+    // reg_rst_n alone leaves the flag
+    pulse_interlock(1, sample_edge);
+    wait_edges(8);
+    pulse_reg_reset(RESET_NS);
+    check_interlock_bits(1'b1, 1'b0, "after reg_rst_n");
+    clear_and_resume(32'h2, "after reg_rst_n");
+
+    // ILK_CLEAR held through reg_rst_n in every cycle of its transfer
+    for (int k = 0; k <= reg_cycles + 1; k++)
+      clear_through_reset(1'b0, 32'h2, 1'b0, k, 1'b0, repeated);
+    clear_through_reset(1'b0, 32'h2, 1'b1, 1, 1'b0, repeated);
+    if (!repeated)
+      fail("ILK_CLEAR granted before reg_rst_n was not repeated");
+
+    // a master that lowers the request on reset keeps the later pulse
+    clear_through_reset(1'b0, 32'h2, 1'b1, 1, 1'b1, repeated);
+    wait_strobe_clear(200);
+    stop_schedule(0, 0);
+    wait_stopped();
+
+    // CMD 0x3 repeated after reg_rst_n: the repeat of the start is refused
+    // while the first run is busy, and the repeat of the clear acts
+    clear_through_reset(1'b0, 32'h3, 1'b1, 1, 1'b0, repeated);
+    csr_read_register(ADDR_STATUS, status);
+    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_REFUSED] !== 1'b1 || !repeated)
+      fail($sformatf("STATUS %h after CMD 0x3 repeated behind reg_rst_n, expected BIST_BUSY and BIST_REFUSED", status));
+    wait_status(STATUS_BIST_BUSY, 1'b0, 4000, finished);
+    model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
+    model.bist_refuse();
+    csr_check(ADDR_STATUS, "STATUS after the run of a repeated BIST_START");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1437,8 +2124,13 @@
   endtask
 
   task automatic test_reset_clk();
-    int reg_cycles;
-    int ack_edges;
+    int     reg_cycles;
+    int     ack_edges;
+    int     strobes;
+    bit     repeated;
+    longint sample_edge;
+    longint released_edge;
+    longint raised_edge;
 
     run_bist(0);
     for (int e = 0; e < 26; e++)
@@ -1494,6 +2186,58 @@
     csr_check(ADDR_STATUS, "STATUS after a write behind BIST");
     csr_check(table_address(3, 62), "write behind BIST after rst_n");
     rx_mode = 0;
+
+    // rst_n in a burst held off by the flag clears the flag
+    ilk_check = 1'b1;
+    latch_and_clear("before rst_n tests");
+    for (int t = 0; t < TILES; t++)
+      write_entry(3, t * CHANNELS + 9, entry_word(t, 255, 255));
+    write_schedule(0, 3, 1'b1, 40, 20, 0, 2000);
+    write_ctrl(1'b1, 0, 0);
+    pulse_trigger();
+    wait_strobes(1, 4000);
+    wait_edges(40);
+    pulse_interlock(1, sample_edge);
+    wait_edges(40);
+    pulse_clk_reset(RESET_NS);
+    check_status_zero("after rst_n with the flag set");
+    csr_check(ADDR_CTRL, "CTRL after rst_n with the flag set");
+
+    // ilk_in held high through rst_n sets the flag again from R + 3
+    @(negedge clk);
+    ilk_in  = 1'b1;
+    strobes = strobe_edges.size();
+    fork
+      pulse_clk_reset(RESET_NS);
+      begin
+        @(clk_reset_released);
+        released_edge = edge_count;
+        while (ilk_out !== 1'b1 && edge_count < released_edge + 12)
+          @(negedge clk);
+        raised_edge = edge_count;
+      end
+    join
+    if (raised_edge < released_edge + 5 || raised_edge > released_edge + 6)
+      fail($sformatf("ilk_out high after edge %0d, %0d edges after rst_n was released, expected R + 3",
+                     raised_edge, raised_edge - released_edge));
+    ilk_check = 1'b1;
+    check_interlock_bits(1'b1, 1'b1, "after rst_n with ilk_in high");
+    ilk_in = 1'b0;
+    wait_edges(8);
+    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
+    if (strobe_edges.size() != strobes)
+      fail("fire strobe after rst_n with ilk_in high");
+    latch_and_clear("after rst_n with ilk_in high");
+
+    // ILK_CLEAR held through rst_n in every cycle of its transfer, and at
+    // the clk edges around its W
+    for (int k = 0; k <= reg_cycles + 1; k++)
+      clear_through_reset(1'b1, 32'h2, 1'b0, k, 1'b0, repeated);
+    for (int offset = -4; offset <= 1; offset++)
+      clear_through_reset(1'b1, 32'h2, 1'b1, offset, 1'b0, repeated);
+
+    // a master that lowers the request on reset keeps the later pulse
+    clear_through_reset(1'b1, 32'h2, 1'b1, 0, 1'b1, repeated);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1561,6 +2305,9 @@
     logic [31:0] status;
     bit          reached;
     int          strobes;
+    longint      sample_edge;
+    longint      execute_edge;
+    bit          acknowledged;
 
     // no fault
     run_bist(0);
@@ -1615,8 +2362,27 @@
     stop_schedule(0, 0);
     wait_stopped();
 
-    // accepted while stopped; the finished run disarms
+    // CMD 0x3 during a firing: the start is refused and the clear acts
+    ilk_check = 1'b1;
+    write_schedule(0, 0, 1'b0, 100, 4, 0, 1200);
     write_ctrl(1'b1, 0, 0);
+    pulse_trigger();
+    wait_strobes(1, 4000);
+    wait_edges(30);
+    pulse_interlock(1, sample_edge);
+    wait_edges(20);
+    clear_and_resume(32'h3, "with BIST_START refused");
+    model.bist_refuse();
+    csr_check(ADDR_STATUS, "STATUS after CMD 0x3 during a firing");
+    csr_check(ADDR_CMD, "CMD after CMD 0x3");
+    wait_strobe_clear(200);
+    stop_schedule(0, 0);
+    wait_stopped();
+
+    // accepted while stopped; the finished run disarms. The flag, set
+    // before it, is neither read nor changed by the run.
+    write_ctrl(1'b1, 0, 0);
+    pulse_interlock(1, sample_edge);
     run_bist(0);
     check_bist_results();
     csr_check(ADDR_CTRL, "CTRL after BIST");
@@ -1626,6 +2392,18 @@
     if (strobe_edges.size() != strobes)
       fail("trig_in fired after BIST");
     csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after BIST");
+
+    // CMD 0x3 while idle: the start is accepted and the clear acts
+    check_interlock_bits(1'b1, 1'b0, "after a BIST run");
+    command_write(32'h3, acknowledged, execute_edge);
+    if (execute_edge < 0)
+      fail("ILK_CLEAR of CMD 0x3 not seen");
+    csr_read_register(ADDR_STATUS, status);
+    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_ILK_LATCHED] !== 1'b0)
+      fail($sformatf("STATUS %h after CMD 0x3 while idle, expected BIST_BUSY and no flag", status));
+    wait_status(STATUS_BIST_BUSY, 1'b0, 4000, reached);
+    model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
+    check_bist_results();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1847,7 +2625,10 @@
       "reload_fire": test_reload_fire();
       "interleave":  test_interleave();
       "longest":     test_longest();
-      "cutoff":      test_cutoff();
+      "cutoff":      begin
+                       test_cutoff();
+                       test_interlock();
+                     end
       "rxbus":       test_rxbus();
       "reset_reg":   test_reset_reg();
       "reset_clk":   test_reset_clk();
