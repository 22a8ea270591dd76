// ============================================================================
// trs_tb.sv : self-checking top-level testbench of the sequencer
// ============================================================================

module trs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trs_model_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam real REG_PERIOD_NS       = 5.0;
  localparam real REG_PHASE_NS        = 1.3;
  localparam real CLOCK_HOLD_NS       = 100.0;
  localparam real RESET_NS            = 20.0;
  localparam real POWER_ON_RESET_NS   = 40.0;
  localparam int  RESET_DRIVE_EDGES   = 5;
  localparam int  RESET_VALID_EDGES   = 4;
  localparam int  RESET_OUTPUT_EDGES  = 2;
  localparam int  RESET_RELEASE_EDGES = 10;
  localparam int  ACK_LOW_EDGES       = 3;
  localparam int  CSR_TIMEOUT         = 4000;
  localparam int  REPORT_LIMIT        = 12;
  localparam int  PORT_REST_EDGES     = 4;
  localparam int  RESET_TAKE_EDGE     = 6;
  localparam int  SEEN_EDGE           = 2;
  localparam int  REGISTER_EXECUTE    = 4;
  localparam int  TABLE_EXECUTE       = 8;
  localparam int  HELD_ACK_EDGE       = 4;
  localparam int  CLEAR_TO_DRIVE      = 5;
  localparam int  SAMPLE_TO_DRIVE     = 5;

  localparam logic [2*ELEMENTS-1:0] EVEN_BITS = {ELEMENTS{2'b01}};

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                  clk;
  logic                  reg_clk;
  logic                  rst_n;
  logic                  reg_rst_n;
  logic [RX_BITS-1:0]    rx_in_data;
  logic                  rx_in_valid;
  wire  [RX_BITS-1:0]    rx_out_data;
  wire                   rx_out_valid;
  wire  [2*ELEMENTS-1:0] drv_out;
  logic                  csr_req;
  logic                  csr_write;
  logic [15:0]           csr_addr;
  logic [31:0]           csr_wdata;
  wire                   csr_ack;
  wire  [31:0]           csr_rdata;
  logic                  trig_in;
  wire                   trig_out;
  logic                  ilk_in;
  wire                   ilk_out;
  logic                  scan_en;
  logic                  test_mode;
  logic [71:0]           scan_in;
  wire  [71:0]           scan_out;

  trs_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rx_in_data   (rx_in_data),
    .rx_in_valid  (rx_in_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .drv_out      (drv_out),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .trig_in      (trig_in),
    .trig_out     (trig_out),
    .ilk_in       (ilk_in),
    .ilk_out      (ilk_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  trs_model model ();

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string                 test_name;
  real                   period_ns;
  real                   clk_half_ns;
  bit                    clocks_on     = 1'b0;
  int unsigned           errors        = 0;
  int unsigned           reports       = 0;
  longint                edge_count    = 0;

  bit                    drive_check   = 1'b0;
  bit                    rx_check      = 1'b0;
  bit                    ilk_check     = 1'b0;
  bit                    strobe_check  = 1'b0;
  bit                    master_abort  = 1'b0;
  bit                    master_holds  = 1'b0;
  int unsigned           rx_mode       = 0;

  // Values the DUT sampled at the last clk edge
  bit                    ilk_sample    = 1'b0;
  bit                    trig_sample   = 1'b0;
  bit                    trig_previous = 1'b0;
  bit                    rx_valid_sample;
  logic [RX_BITS-1:0]    rx_data_sample;

  // Observations
  longint                strobe_edges [$];
  longint                last_strobe      = -10;
  longint                last_active_edge = 0;
  logic [2*ELEMENTS-1:0] drive_seen       = '0;
  int unsigned           drive_errors     = 0;
  logic [RX_BITS-1:0]    rx_seen_one      = '0;
  logic [RX_BITS-1:0]    rx_seen_zero     = '0;
  int unsigned           rx_compared      = 0;

  // Register port timing. taken_edge is the first clk edge after the
  // reg_clk edge Q0 that took the last timed request. The clk side sees it
  // at S, the third clk edge after Q0, grants it at K = S + 1 when it waits
  // for nothing, and executes it at W, K + 1 for a register and K + 5 for
  // a table entry.
  longint                taken_edge       = -1;
  longint                ack_edge         = -1;
  int                    ack_reg_edges    = -1;
  int unsigned           resets_seen      = 0;
  realtime               ack_low_time     = 0.0;
  bit                    ack_after_reset  = 1'b0;
  event                  request_taken;
  longint                reg_edge_clk [$];

  // ILK_COUNT of the last STATUS read, which a clear quotes
  logic [15:0]           status_count     = '0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  // Details go to the log and the run goes on; the one $error comes at the end
  function automatic void fail(string message);
    errors++;
    if (reports < REPORT_LIMIT) begin
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
      reports++;
    end
  endfunction

  task automatic finish_run();
    if (model.faults + model.transmit.faults != 0)
      fail($sformatf("%0d bench faults in the model", model.faults + model.transmit.faults));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    wait (clocks_on);
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Drive pairs are never 11, from time zero on
  // --------------------------------------------------------------------------

  // drv_out moves only on clk edges and test_mode, so it is looked at after
  // every clk edge and through the clock hold at the start
  function automatic void check_pairs();
    if ((|(drv_out & (drv_out >> 1) & EVEN_BITS)) === 1'b1)
      fail("drv_out pair driven 11");
  endfunction

  initial begin
    #0.01;
    while (!clocks_on) begin
      check_pairs();
      #1;
    end
  end

  // --------------------------------------------------------------------------
  // Edge sampling and the cycle monitor
  // --------------------------------------------------------------------------

  // The ilk_in input register is held at 0 from edge E2 of rst_n up to R + 1,
  // where R, the synchronizer's release, is the second edge after the
  // deassertion, so the model sees it sample 0 there
  int unsigned reset_low_edges  = 0;
  int unsigned reset_high_edges = 0;

  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    edge_count++;
    clk_rise_time = $realtime;
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end
    else if (reset_high_edges < 4)
      reset_high_edges++;
    else
      reset_low_edges = 0;
    ilk_sample      = ilk_in && !(reset_low_edges >= 2 && reset_high_edges < 4);
    trig_previous   = trig_sample;
    trig_sample     = trig_in;
    rx_valid_sample = rx_in_valid;
    rx_data_sample  = rx_in_data;
  end

  // Outputs are read half a cycle after the edge that set them
  always @(negedge clk) begin
    bit     in_time;
    longint edge_index;
    edge_index = edge_count;
    check_pairs();
    model.clock_edge(edge_index, ilk_sample);
    model.receive.step(rx_valid_sample, rx_data_sample);

    if (drv_out != 0)
      last_active_edge = edge_index;

    if (drive_check && drv_out !== model.transmit.expected_drive)
      report_drive_mismatch(edge_index);

    if (trig_out === 1'b1) begin
      if (strobe_check) begin
        if (edge_index == last_strobe + 1)
          fail("trig_out high for more than one cycle");
        else if (!model.sequencer.running)
          fail("fire strobe while the schedule is stopped");
        else begin
          model.fire_strobe(edge_index, in_time);
          if (!in_time)
            fail($sformatf("fire strobe outside edges %0d to %0d",
                           model.sequencer.earliest, model.sequencer.latest));
        end
      end
      strobe_edges.push_back(edge_index);
      last_strobe = edge_index;
    end
    else if (strobe_check && test_mode === 1'b1 && model.sequencer.running
             && edge_index == model.sequencer.latest) begin
      // trig_out is gated, so the strobe is taken as issued on time
      model.fire_strobe(edge_index, in_time);
      strobe_edges.push_back(edge_index);
      last_strobe = edge_index;
    end
    else if (strobe_check && model.sequencer.running && edge_index > model.sequencer.latest) begin
      fail($sformatf("fire strobe missing, expected by edge %0d", model.sequencer.latest));
      model.sequencer.stop();
    end

    model.report_edge(edge_index);
    if (trig_sample && !trig_previous)
      model.trigger(edge_index);

    if (rx_check)
      check_receive();

    if (ilk_check && ilk_out !== model.transmit.ilk_out)
      fail($sformatf("ilk_out %b, expected %b", ilk_out, model.transmit.ilk_out));
  end

  task automatic report_drive_mismatch(longint edge_index);
    int shown;
    drive_errors++;
    if (drive_errors > 4) begin
      errors++;
      return;
    end
    shown = 0;
    for (int i = 0; i < ELEMENTS && shown < 4; i++)
      if (drv_out[2*i +: 2] !== model.transmit.expected_drive[2*i +: 2]) begin
        fail($sformatf("element %0d (tile %0d) drv_out %b, expected %b, acc %0d cut %0d, last strobe %0d",
                       i, i / CHANNELS, drv_out[2*i +: 2], model.transmit.expected_drive[2*i +: 2],
                       model.transmit.accumulator[i], model.transmit.cut[i], last_strobe));
        shown++;
      end
  endtask

  task automatic check_receive();
    if (rx_out_valid !== model.receive.out_valid())
      fail($sformatf("rx_out_valid %b, expected %b", rx_out_valid, model.receive.out_valid()));
    if (model.receive.out_known()) begin
      if (rx_out_data !== model.receive.out_data())
        fail($sformatf("rx_out_data %h, expected %h", rx_out_data, model.receive.out_data()));
      else begin
        rx_seen_one  |= rx_out_data;
        rx_seen_zero |= ~rx_out_data;
        rx_compared++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  // Four-phase: request up, acknowledge up, request down, acknowledge down.
  // The master holds the request until it sees the acknowledge, also through
  // a reset, unless master_abort stands for a client that its own reset
  // takes back. ack_after_reset marks an acknowledge that followed a reset
  // of the transfer, so that it may be the one of a held request, which
  // does not load csr_rdata.
  task automatic csr_transfer(bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] rdata, output bit acknowledged);
    int          waited;
    int unsigned resets;
    longint      request_edge;
    acknowledged = 1'b0;
    rdata        = 'x;
    @(negedge reg_clk);
    waited = 0;
    while (csr_ack === 1'b1 && waited < CSR_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (master_abort)
      return;
    csr_write    = write;
    csr_addr     = address;
    csr_wdata    = data;
    csr_req      = 1'b1;
    resets       = resets_seen;
    request_edge = edge_count;
    waited       = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && !master_abort && waited < CSR_TIMEOUT);
    if (master_abort) begin
      csr_req = 1'b0;
      return;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s at %h", write ? "write" : "read", address));
      csr_req = 1'b0;
      return;
    end
    acknowledged    = 1'b1;
    ack_edge        = edge_count;
    ack_reg_edges   = reg_edge_clk.size();
    ack_after_reset = resets != resets_seen;
    rdata           = csr_rdata;
    csr_req         = 1'b0;
    if (!write && address == ADDR_STATUS && !ack_after_reset) begin
      status_count = rdata[STATUS_ILK_COUNT +: 16];
      model.transmit.learn_count(request_edge, ack_edge, status_count);
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack === 1'b1 && !master_abort && waited < CSR_TIMEOUT);
    ack_low_time = $realtime;
  endtask

  task automatic csr_write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          acknowledged;
    longint      execute_edge;
    if (address == ADDR_CMD && data[CMD_ILK_CLEAR]) begin
      command_write(data, acknowledged, execute_edge);
      return;
    end
    csr_transfer(1'b1, address, data, rdata, acknowledged);
    if (acknowledged)
      model.write_register(address, data);
  endtask

  task automatic csr_read_register(logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    csr_transfer(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic csr_check(logic [15:0] address, string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          acknowledged;
    longint      first_edge;
    first_edge = edge_count;
    csr_transfer(1'b0, address, '0, data, acknowledged);
    if (!acknowledged)
      return;
    model.read_register(address, expected, mask);
    if (address == ADDR_STATUS)
      model.interlock_status(first_edge, ack_edge, expected, mask);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // Handshake rules at the port, looked at just after the reg_clk edge,
  // where the master's request has been stable for half a cycle. A request
  // acknowledged before a reset and still held at B1 is acknowledged again.
  // csr_rdata loads only where csr_ack rises for an access passed on, never
  // at a reset edge or for a held write, which B1 acknowledges.
  // The port is judged from the first reg_clk edge after the power-on reset
  // ends, since from a random start state its registers may act before
  // that reset reaches them through its synchronizer.
  bit          csr_ack_previous       = 1'b0;
  bit          csr_acked_this_request = 1'b0;
  int unsigned csr_acked_resets       = 0;
  logic [31:0] csr_rdata_previous;
  bit          port_judged            = 1'b0;
  always @(posedge reg_clk) begin
    #0.1;
    if (port_judged) begin
      if (csr_rdata !== csr_rdata_previous && !$isunknown(csr_rdata_previous)
          && !(csr_ack === 1'b1 && !csr_ack_previous && reg_edge_clk.size() != HELD_ACK_EDGE))
        fail($sformatf("csr_rdata changed from %h to %h without an acknowledge of its own",
                       csr_rdata_previous, csr_rdata));
      if (csr_ack === 1'b1 && !csr_ack_previous) begin
        if (csr_req !== 1'b1)
          fail("csr_ack raised without a request");
        else if (csr_acked_this_request && csr_acked_resets == resets_seen)
          fail("second acknowledge for one request");
        else if (reg_edge_clk.size() > 0 && reg_edge_clk.size() < HELD_ACK_EDGE)
          fail($sformatf("csr_ack raised at reg_clk edge %0d after the reset, before B1", reg_edge_clk.size()));
        csr_acked_this_request = 1'b1;
        csr_acked_resets       = resets_seen;
      end
      if (csr_req !== 1'b1)
        csr_acked_this_request = 1'b0;
    end
    port_judged        = port_judged || reg_edge_clk.size() > 0;
    csr_rdata_previous = csr_rdata;
    csr_ack_previous   = (csr_ack === 1'b1);
  end

  // clk edge count at each reg_clk edge since both resets last ended
  always @(posedge reg_clk) begin
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
      reg_edge_clk.delete();
    else if (reg_edge_clk.size() < 16)
      reg_edge_clk.push_back(edge_count);
  end

  // A transfer raised once the port has rested, so that the next reg_clk
  // edge takes it
  task automatic timed_transfer(bit write, logic [15:0] address, logic [31:0] data,
                                output logic [31:0] rdata, output bit acknowledged);
    int rested;
    rested = 0;
    while (rested < PORT_REST_EDGES || reg_edge_clk.size() < RESET_TAKE_EDGE + 2) begin
      @(negedge reg_clk);
      rested = (csr_req === 1'b0 && csr_ack === 1'b0) ? rested + 1 : 0;
    end
    fork
      csr_transfer(write, address, data, rdata, acknowledged);
      begin
        @(posedge csr_req);
        @(posedge reg_clk);
        taken_edge = edge_count + 1;
        -> request_taken;
      end
    join
  endtask

  // A CMD write, with its clear handed to the model for edge W
  task automatic command_write(logic [31:0] data, output bit acknowledged, output longint execute_edge);
    logic [31:0] rdata;
    fork
      timed_transfer(1'b1, ADDR_CMD, data, rdata, acknowledged);
      begin
        @(request_taken);
        model.command(taken_edge + REGISTER_EXECUTE, data);
      end
    join
    execute_edge = taken_edge + REGISTER_EXECUTE;
    if (acknowledged && execute_edge >= ack_edge)
      fail($sformatf("CMD write acknowledged after edge %0d, not after its edge W %0d", ack_edge, execute_edge));
  endtask

  // CMD with ILK_CLEAR quoting the count of the last STATUS read
  function automatic logic [31:0] clear_word(bit bist_start);
    logic [31:0] word;
    word                      = '0;
    word[CMD_ILK_QUOTE +: 16] = status_count;
    word[CMD_ILK_CLEAR]       = 1'b1;
    word[CMD_BIST_START]      = bist_start;
    return word;
  endfunction

  // A CTRL write acts at its own W, and the model takes it at the
  // acknowledge, so it is kept clear of a strobe that falls due in between.
  task automatic wait_strobe_clear(int margin);
    if (model.sequencer.running && model.sequencer.latest - edge_count < margin)
      wait_strobes(1, margin + 4000);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_on();
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    csr_req     = 1'b0;
    csr_write   = 1'b0;
    csr_addr    = '0;
    csr_wdata   = '0;
    trig_in     = 1'b0;
    ilk_in      = 1'b0;
    rx_in_valid = 1'b0;
    rx_in_data  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    // No clk edge yet, so only the pair gate keeps 11 off the pins
    #(CLOCK_HOLD_NS);
    clocks_on = 1'b1;
    #(POWER_ON_RESET_NS);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    model.reset_clk_domain();
    model.transmit.reset_released(edge_count + 1);
    drive_check  = 1'b1;
    strobe_check = 1'b1;

    // A random start can show trig_out high before the reset has acted
    strobe_edges.delete();
    wait_edges(RESET_RELEASE_EDGES);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Assert rst_n for its minimum length, checking the drive pins go idle.
  // The model leaves reset at the release, so that it keeps an ilk_in pulse
  // sampled in the first edges after it. ilk_out is compared with the model
  // again from the release wherever it was before the assertion, so that an
  // over-limit report standing at the assertion must not reach it after.
  // Receive traffic pauses from the assertion until the reset pipeline has
  // let go, because the valid registers stay cleared for a few edges after
  // the release and the data registers then hold what they had.
  // Other branches wait for these events rather than on the reset pins. With
  // a wait on rst_n itself, the simulator missed the asynchronous assertion
  // edge in the reset synchronizers and took the reset one edge late.
  event clk_reset_released;
  event both_resets_released;
  event reset_asserted;
  event reset_released;

  // With with_reg set, reg_rst_n is asserted and released with rst_n
  task automatic pulse_clk_reset(real length_ns, bit with_reg = 1'b0);
    longint      asserted;
    longint      idle_edge;
    longint      released;
    int unsigned traffic;
    bit          receive;
    bit          interlock;
    traffic      = rx_mode;
    receive      = rx_check;
    interlock    = ilk_check;
    rx_mode      = 0;
    rx_in_valid  = 1'b0;
    drive_check  = 1'b0;
    strobe_check = 1'b0;
    ilk_check    = 1'b0;
    rx_check     = 1'b0;
    rst_n        = 1'b0;
    if (with_reg)
      reg_rst_n = 1'b0;
    asserted     = edge_count;
    resets_seen++;
    idle_edge    = -1;
    -> reset_asserted;
    fork
      begin
        #(length_ns);
        rst_n    = 1'b1;
        if (with_reg)
          reg_rst_n = 1'b1;
        released = edge_count;
        model.reset_clk_domain();
        ilk_check = interlock;
        -> clk_reset_released;
        -> reset_released;
      end
      begin
        // E1 is the first edge after the assertion
        while (rst_n == 1'b0) begin
          @(negedge clk);
          if (idle_edge < 0 && drv_out === '0 && rx_out_valid === 1'b0)
            idle_edge = edge_count;
          if (rst_n == 1'b0) begin
            if (edge_count - asserted >= RESET_DRIVE_EDGES && drv_out !== '0)
              fail($sformatf("drv_out active in reset, asserted after edge %0d", asserted));
            if (edge_count - asserted >= RESET_VALID_EDGES && rx_out_valid !== 1'b0)
              fail($sformatf("rx_out_valid high in reset, asserted after edge %0d", asserted));
            if (edge_count - asserted >= RESET_OUTPUT_EDGES && (trig_out !== 1'b0 || ilk_out !== 1'b0))
              fail($sformatf("trig_out %b ilk_out %b in reset, asserted after edge %0d",
                             trig_out, ilk_out, asserted));
          end
        end
      end
      begin
        int edges;
        edges = 0;
        while (rst_n == 1'b0) begin
          @(negedge reg_clk);
          edges++;
          if (edges >= ACK_LOW_EDGES && rst_n == 1'b0 && csr_ack !== 1'b0)
            fail("csr_ack high in rst_n");
        end
      end
    join
    if (idle_edge - asserted > RESET_VALID_EDGES)
      $display("drv_out idle and rx_out_valid low after edge %0d, %0d edges after the assertion",
               idle_edge, idle_edge - asserted);
    model.transmit.reset_released(released + 1);
    for (int s = 0; s < RX_STAGES; s++)
      model.receive.known[s] = 1'b0;
    @(negedge clk);
    drive_check  = 1'b1;
    strobe_check = 1'b1;
    wait_edges(RESET_RELEASE_EDGES);
    rx_mode  = traffic;
    rx_check = receive;
  endtask

  // --------------------------------------------------------------------------
  // Table loads
  // --------------------------------------------------------------------------

  // Long runs of register writes and reads run clk at load_period_ns while
  // nothing fires and no receive traffic flows, because the run time
  // follows the clk edges simulated. clk is no slower than reg_clk, so the
  // port's handshake runs as in operation, and no reset or interlock
  // meets a transfer during a load. The power run sets +load_period_ns to
  // the clock period, because power is taken with clk at its period.
  real load_period_ns = 5.0;

  bit loading = 1'b0;

  task automatic begin_load();
    if (!model.transmit.quiet() || model.sequencer.running || rx_mode != 0)
      return;
    @(negedge clk);
    loading     = 1'b1;
    clk_half_ns = load_period_ns / 2.0;
  endtask

  task automatic end_load();
    if (!loading)
      return;
    clk_half_ns = period_ns / 2.0;
    loading     = 1'b0;
    wait_edges(2);
  endtask

  // --------------------------------------------------------------------------
  // Patterns and schedule
  // --------------------------------------------------------------------------

  task automatic write_entry(int unsigned pattern, int unsigned entry, logic [31:0] value);
    csr_write_register(table_address(pattern, entry), value);
  endtask

  // Delays and widths of every element, with width 0, below, at and above
  // the half-period among them, and the first element at delay 0
  function automatic logic [31:0] pattern_value(int unsigned style, int unsigned element);
    case (style)
      0:       return entry_word((element == 0) ? 0 : (element * 37) % 61,
                                 (element % 8 == 7) ? 0 : 1 + element % 6, 255);
      1:       return entry_word(60 - (element * 11) % 45, 1 + (element * 3) % 5, 255);
      default: return entry_word(element % 16, 255, 255);
    endcase
  endfunction

  task automatic write_pattern(int unsigned pattern, int unsigned style);
    begin_load();
    for (int e = 0; e < ELEMENTS; e++)
      write_entry(pattern, e, pattern_value(style, e));
    end_load();
  endtask

  // One entry in every reload word, on a lane that turns with the word, so
  // every tile, group and lane is loaded; the rest stays as BIST left it
  function automatic int word_lane(int unsigned style, int unsigned word);
    return 4 * word + (word + 2 * style) % 4;
  endfunction

  task automatic write_pattern_sparse(int unsigned pattern, int unsigned style);
    begin_load();
    for (int w = 0; w < RELOAD_WORDS; w++)
      write_entry(pattern, word_lane(style, w), pattern_value(style, word_lane(style, w)));
    end_load();
  endtask

  task automatic write_schedule(int unsigned index, int unsigned pattern, bit therapy, int unsigned cycles,
                                int unsigned half_period, int unsigned repeats, int unsigned interval);
    schedule_entry_t entry;
    entry.pattern     = pattern;
    entry.therapy     = therapy;
    entry.cycles      = cycles;
    entry.half_period = half_period;
    entry.repeats     = repeats;
    entry.interval    = interval;
    csr_write_register(ADDR_SCHEDULE + 16'(2*index), schedule_word0(entry));
    csr_write_register(ADDR_SCHEDULE + 16'(2*index + 1), schedule_word1(entry));
    model.schedule_written();
  endtask

  function automatic logic [31:0] ctrl_word(bit arm, int unsigned last_entry, int unsigned leak_rate);
    return {20'h0, leak_rate[3:0], 2'b00, last_entry[4:0], arm};
  endfunction

  task automatic write_ctrl(bit arm, int unsigned last_entry, int unsigned leak_rate);
    csr_write_register(ADDR_CTRL, ctrl_word(arm, last_entry, leak_rate));
  endtask

  // A CTRL write that returns its edge W
  task automatic timed_ctrl_write(bit arm, int unsigned last_entry, int unsigned leak_rate,
                                  output longint execute_edge);
    logic [31:0] data;
    logic [31:0] rdata;
    bit          acknowledged;
    data = ctrl_word(arm, last_entry, leak_rate);
    fork
      timed_transfer(1'b1, ADDR_CTRL, data, rdata, acknowledged);
      begin
        @(request_taken);
        execute_edge = taken_edge + REGISTER_EXECUTE;
      end
    join
    if (acknowledged)
      model.write_register(ADDR_CTRL, data);
  endtask

  task automatic pulse_trigger();
    @(negedge clk);
    trig_in = 1'b1;
    wait_edges(2);
    trig_in = 1'b0;
  endtask

  task automatic wait_strobes(int count, int timeout_edges);
    int target;
    int waited;
    target = strobe_edges.size() + count;
    waited = 0;
    while (strobe_edges.size() < target && waited < timeout_edges) begin
      @(negedge clk);
      waited++;
    end
    if (strobe_edges.size() < target)
      fail($sformatf("%0d of %0d fire strobes seen", strobe_edges.size() - (target - count), count));
  endtask

  task automatic wait_quiet(int timeout_edges);
    int waited;
    waited = 0;
    while (!model.transmit.quiet() && waited < timeout_edges) begin
      wait_edges(16);
      waited += 16;
    end
    wait_edges(8);
  endtask

  task automatic stop_schedule(int unsigned last_entry, int unsigned leak_rate);
    write_ctrl(1'b0, last_entry, leak_rate);
    wait_quiet(200000);
  endtask

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  int fault_macros [4];
  int fault_words  [4];
  int fault_bits   [4];
  bit fault_values [4];

  task automatic set_faults(int count);
    trs_sram_fault_pkg::fault_count = count;
    for (int f = 0; f < 4; f++) begin
      trs_sram_fault_pkg::fault_macro[f] = fault_macros[f];
      trs_sram_fault_pkg::fault_addr[f]  = fault_words[f];
      trs_sram_fault_pkg::fault_bit[f]   = fault_bits[f];
      trs_sram_fault_pkg::fault_value[f] = fault_values[f];
    end
  endtask

  task automatic wait_status(int bit_index, bit level, int timeout_reg_cycles, output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int k = 0; k < timeout_reg_cycles; k += 4) begin
      csr_read_register(ADDR_STATUS, status);
      if (status[bit_index] == level) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  // Start BIST and run it out, with count faults in place
  task automatic run_bist(int count);
    bit finished;
    set_faults(count);
    csr_write_register(ADDR_CMD, 32'h1);
    wait_status(STATUS_BIST_BUSY, 1'b0, 4000, finished);
    if (!finished) begin
      fail("BIST did not finish");
      return;
    end
    model.bist_complete(count, fault_macros, fault_words, fault_bits, fault_values);
  endtask

  // With BIST_FAIL low every map is empty, so only the first-fail words are read
  task automatic check_bist_results();
    csr_check(ADDR_STATUS, "STATUS after BIST");
    for (int m = 0; m < PATTERNS; m++)
      for (int j = 0; j < 6; j++)
        if (model.bist_fail() || j >= 4)
          csr_check(ADDR_BIST_RESULT + 16'(16*m + j), $sformatf("BIST result of macro %0d", m));
  endtask

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------

  // Edges from the strobe register to the first drv_out edge of each element,
  // less its delay and the drive stages. Every element named must show its
  // first 01 in the same cycle, and the latency is then that common count.
  task automatic measure_fire_latency(int elements [], int delay, int timeout_edges, output int latency);
    longint strobe_edge;
    longint first_edge [];
    int     waited;
    bit     done;
    latency    = -1;
    first_edge = new[elements.size()];
    foreach (first_edge[k])
      first_edge[k] = -1;
    waited = 0;
    while (trig_out !== 1'b1 && waited < timeout_edges) begin
      @(negedge clk);
      waited++;
    end
    if (trig_out !== 1'b1) begin
      fail("no fire strobe to measure the fire latency from");
      return;
    end
    strobe_edge = edge_count;
    done        = 1'b0;
    while (!done && edge_count - strobe_edge < 64 + delay) begin
      done = 1'b1;
      foreach (elements[k]) begin
        if (first_edge[k] < 0 && drv_out[2*elements[k] +: 2] !== 2'b00) begin
          first_edge[k] = edge_count;
          if (drv_out[2*elements[k] +: 2] !== 2'b01)
            fail($sformatf("element %0d began its burst with %b", elements[k], drv_out[2*elements[k] +: 2]));
        end
        done &= first_edge[k] >= 0;
      end
      if (!done)
        @(negedge clk);
    end
    foreach (elements[k]) begin
      if (first_edge[k] < 0) begin
        fail($sformatf("element %0d did not drive after the strobe at edge %0d", elements[k], strobe_edge));
        return;
      end
      if (first_edge[k] != first_edge[0]) begin
        fail($sformatf("element %0d drove first after edge %0d and element %0d after edge %0d",
                       elements[k], first_edge[k], elements[0], first_edge[0]));
        return;
      end
    end
    latency = int'(first_edge[0] - strobe_edge) - delay - DRIVE_STAGES;
  endtask

  // --------------------------------------------------------------------------
  // Background receive traffic
  // --------------------------------------------------------------------------

  function automatic logic [RX_BITS-1:0] random_word();
    logic [RX_BITS-1:0] word;
    for (int k = 0; k < RX_BITS / 32; k++)
      word[32*k +: 32] = $urandom();
    return word;
  endfunction

  always @(negedge clk) begin
    if (rx_mode == 1) begin
      rx_in_valid = ($urandom_range(0, 3) != 0);
      rx_in_data  = random_word();
    end
    else if (rx_mode == 2) begin
      rx_in_valid = 1'b1;
      rx_in_data  = ~rx_in_data;
    end
  end

  always @(negedge clk)
    drive_seen |= drv_out;

  // --------------------------------------------------------------------------
  // Shared checks
  // --------------------------------------------------------------------------

  // Every STATUS field is 0 but the count, which no reset changes
  task automatic check_status_zero(string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          acknowledged;
    longint      first_edge;
    first_edge = edge_count;
    csr_transfer(1'b0, ADDR_STATUS, '0, data, acknowledged);
    if (!acknowledged)
      return;
    expected = '0;
    mask     = '0;
    model.interlock_status(first_edge, ack_edge, expected, mask);
    expected[15:0] = '0;
    mask[15:0]     = '1;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("STATUS %h %s, expected %h (mask %h)", data, what, expected, mask));
  endtask

  task automatic check_counters(string what);
    csr_check(ADDR_RELOAD_WORDS, {"RELOAD_WORDS ", what});
    csr_check(ADDR_RELOAD_CYCLES, {"RELOAD_CYCLES ", what});
    csr_check(ADDR_FIRE_COUNT, {"FIRE_COUNT ", what});
    csr_check(ADDR_BURST_CYCLES, {"BURST_CYCLES ", what});
  endtask

  // An abandoned write leaves the old or the new value, and it stays
  task automatic check_settled_entry(int unsigned pattern, int unsigned entry, logic [31:0] old_value,
                                     logic [31:0] new_value, bit acknowledged, bit dropped);
    logic [31:0] first;
    logic [31:0] second;
    csr_read_register(table_address(pattern, entry), first);
    if (acknowledged && first !== new_value)
      fail($sformatf("acknowledged write to %0d/%0d lost: %h, expected %h", pattern, entry, first, new_value));
    else if (dropped && first !== old_value)
      fail($sformatf("dropped write to %0d/%0d landed: %h, expected %h", pattern, entry, first, old_value));
    else if (first !== old_value && first !== new_value)
      fail($sformatf("entry %0d/%0d holds %h, neither %h nor %h", pattern, entry, first, old_value, new_value));
    model.write_register(table_address(pattern, entry), first);
    wait_edges(40);
    csr_read_register(table_address(pattern, entry), second);
    if (second !== first)
      fail($sformatf("entry %0d/%0d changed from %h to %h after the reset", pattern, entry, first, second));
  endtask

  task automatic wait_stopped();
    bit reached;
    wait_status(STATUS_RUNNING, 1'b0, 2000, reached);
    if (!reached)
      fail("STATUS.RUNNING did not fall after ARM was cleared");
    wait_status(STATUS_RELOAD_BUSY, 1'b0, 2000, reached);
    if (!reached)
      fail("STATUS.RELOAD_BUSY did not fall");
  endtask

  // --------------------------------------------------------------------------
  // Latched interlock
  // --------------------------------------------------------------------------

  // ilk_in high for a number of sampling edges, the first returned as I
  task automatic pulse_interlock(int cycles, output longint sample_edge);
    @(negedge clk);
    ilk_in      = 1'b1;
    sample_edge = edge_count + 1;
    wait_edges(cycles);
    ilk_in = 1'b0;
  endtask

  // ilk_in set so that edge first_edge is the first to sample the level
  task automatic set_ilk_at(longint first_edge, bit level);
    while (edge_count < first_edge - 1)
      @(negedge clk);
    if (edge_count != first_edge - 1)
      fail($sformatf("ilk_in set after edge %0d, meant for edge %0d", edge_count, first_edge));
    ilk_in = level;
  endtask

  // STATUS[8:7] as given, and the count as the model has it. The word read
  // stays in last_status.
  logic [31:0] last_status;

  task automatic check_interlock_bits(bit latched, bit registered, string what);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          acknowledged;
    longint      first_edge;
    first_edge = edge_count;
    csr_transfer(1'b0, ADDR_STATUS, '0, status, acknowledged);
    last_status = status;
    if (!acknowledged)
      return;
    if (status[STATUS_ILK_LATCHED] !== latched || status[STATUS_ILK_IN] !== registered)
      fail($sformatf("STATUS[8:7] %b%b %s, expected %b%b", status[STATUS_ILK_LATCHED], status[STATUS_ILK_IN],
                     what, latched, registered));
    expected = '0;
    mask     = '0;
    model.interlock_status(first_edge, ack_edge, expected, mask);
    if ((status[31:16] & mask[31:16]) !== (expected[31:16] & mask[31:16]))
      fail($sformatf("ILK_COUNT %h %s, expected %h", status[31:16], what, expected[31:16]));
  endtask

  // Edges from first to last at which ilk_out was low and at which a drive
  // pair was live, with the first of each
  task automatic watch_outputs(longint first_edge, longint last_edge, output int ilk_low,
                               output longint first_low, output int live, output longint first_live);
    ilk_low    = 0;
    live       = 0;
    first_low  = -1;
    first_live = -1;
    @(negedge clk);
    while (edge_count < first_edge)
      @(negedge clk);
    while (edge_count <= last_edge) begin
      if (ilk_out === 1'b0) begin
        if (first_low < 0)
          first_low = edge_count;
        ilk_low++;
      end
      if (drv_out !== '0) begin
        if (first_live < 0)
          first_live = edge_count;
        live++;
      end
      @(negedge clk);
    end
  endtask

  // One-cycle pulse, flag read back, then a clear with ilk_in low
  task automatic latch_and_clear(string what);
    longint sample_edge;
    bit     acknowledged;
    longint execute_edge;
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, {"after a one-cycle ilk_in pulse ", what});
    command_write(clear_word(1'b0), acknowledged, execute_edge);
    check_interlock_bits(1'b0, 1'b0, {"after ILK_CLEAR ", what});
  endtask

  // A clear during a firing whose drives are live at W + 5, after the
  // STATUS read that gives its quote
  task automatic clear_and_resume(bit bist_start, string what);
    bit     acknowledged;
    longint execute_edge;
    longint resumed;
    check_interlock_bits(1'b1, 1'b0, {"before the clear ", what});
    resumed = -1;
    fork
      command_write(clear_word(bist_start), acknowledged, execute_edge);
      begin
        @(request_taken);
        @(negedge clk);
        while (drv_out === '0 && edge_count < taken_edge + REGISTER_EXECUTE + CLEAR_TO_DRIVE + 16)
          @(negedge clk);
        if (drv_out !== '0)
          resumed = edge_count;
      end
    join
    if (resumed != execute_edge + CLEAR_TO_DRIVE)
      fail($sformatf("drives resumed after edge %0d %s, expected W + %0d = %0d",
                     resumed, what, CLEAR_TO_DRIVE, execute_edge + CLEAR_TO_DRIVE));
    else
      $display("ILK_CLEAR %s at edge W %0d, drives live again after edge W + %0d", what, execute_edge,
               resumed - execute_edge);
  endtask

  function automatic string signed_offset(int offset);
    if (offset < 0)
      return $sformatf(" - %0d", -offset);
    return $sformatf(" + %0d", offset);
  endfunction

  // A clear quoting the last STATUS read, with ilk_in sampled high from
  // edge W + first_high up to W + first_low - 1, and ilk_out and the drives
  // watched around W
  task automatic clear_racing(int first_high, int first_low, output longint execute_edge,
                              output int ilk_low, output longint first_low_edge,
                              output int live, output longint first_live_edge);
    bit acknowledged;
    fork
      command_write(clear_word(1'b0), acknowledged, execute_edge);
      begin
        @(request_taken);
        fork
          watch_outputs(taken_edge + REGISTER_EXECUTE - 4, taken_edge + REGISTER_EXECUTE + 12,
                        ilk_low, first_low_edge, live, first_live_edge);
          begin
            set_ilk_at(taken_edge + REGISTER_EXECUTE + first_high, 1'b1);
            set_ilk_at(taken_edge + REGISTER_EXECUTE + first_low, 1'b0);
          end
        join
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  localparam int CROSSING_CLEARS = 12;

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unmapped [12];
    int unsigned word;
    longint      sample_edge;
    longint      execute_edge;
    bit          acknowledged;
    realtime     taken_time;
    realtime     phase;
    realtime     earliest;
    realtime     latest;

    // reset values
    check_status_zero("after reset");
    csr_check(ADDR_CTRL, "CTRL after reset");
    csr_check(ADDR_CMD, "CMD after reset");
    check_counters("after reset");
    for (int m = 0; m < PATTERNS; m += 7)
      for (int j = 0; j < 6; j++)
        csr_check(ADDR_BIST_RESULT + 16'(16*m + j), "BIST result after reset");

    // control and command
    csr_write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    csr_check(ADDR_CTRL, "CTRL reserved bits");
    csr_write_register(ADDR_CTRL, 32'h0000_0A2A);
    csr_check(ADDR_CTRL, "CTRL");
    csr_write_register(ADDR_CTRL, 32'h0000_0000);
    csr_write_register(ADDR_CMD, 32'hFFFF_FFFE);
    csr_check(ADDR_CMD, "CMD");
    check_status_zero("after a CMD write without BIST_START");

    // read-only registers ignore writes
    for (logic [15:0] a = ADDR_STATUS; a <= ADDR_BURST_CYCLES; a++)
      csr_write_register(a, 32'hFFFF_FFFF);
    check_status_zero("after a write");
    check_counters("after a write");
    csr_write_register(ADDR_BIST_RESULT + 16'h23, 32'hFFFF_FFFF);
    csr_check(ADDR_BIST_RESULT + 16'h23, "BIST result after a write");

    // schedule, with an interval above 18 bits
    begin_load();
    for (int k = 0; k < 2*SCHEDULE_ENTRIES; k += 3)
      csr_write_register(ADDR_SCHEDULE + 16'(k), 32'hC000_0000 | (32'h0135_7A2D * (k + 1)));
    csr_write_register(ADDR_SCHEDULE + 16'd1, 32'hFFFF_FFFF);
    csr_write_register(ADDR_SCHEDULE + 16'd15, 32'd600000);
    csr_write_register(ADDR_SCHEDULE + 16'd62, 32'hFFFF_FFFF);
    csr_write_register(ADDR_SCHEDULE + 16'd63, 32'hFFFF_FFFF);
    model.schedule_written();
    for (int k = 0; k < 2*SCHEDULE_ENTRIES; k += 3)
      csr_check(ADDR_SCHEDULE + 16'(k), $sformatf("schedule word %0d", k));
    csr_check(ADDR_SCHEDULE + 16'd1, "schedule word 1");
    csr_check(ADDR_SCHEDULE + 16'd62, "schedule word 62");

    // table lanes: one lane rewritten leaves its three neighbours
    for (int p = 0; p < PATTERNS; p++) begin
      word = (p * 37 + 5) % SRAM_WORDS;
      for (int l = 0; l < 4; l++)
        write_entry(p, 4*word + l, 32'h1000_0001 * (p + 1) + 32'h0101_0000 * l);
      write_entry(p, 4*word + (p % 4), ~(32'h0F0F_0F0F + p));
      write_entry(p, 0, 32'hA5A5_0000 + p);
      write_entry(p, PATTERN_ENTRIES - 1, 32'h5A5A_0000 + p);
      for (int l = 0; l < 4; l++)
        csr_check(table_address(p, 4*word + l), $sformatf("table %0d lane %0d", p, l));
    end
    for (int p = 0; p < PATTERNS; p++) begin
      csr_check(table_address(p, 0), $sformatf("table %0d entry 0", p));
      csr_check(table_address(p, PATTERN_ENTRIES - 1), $sformatf("table %0d entry 1023", p));
    end

    // unmapped addresses
    unmapped = '{16'h2040, 16'h2FFF, 16'h3007, 16'h30FF, 16'h3106, 16'h317F,
                 16'h3180, 16'h31FF, 16'h3200, 16'h4000, 16'h8000, 16'hFFFF};
    foreach (unmapped[k]) begin
      csr_write_register(unmapped[k], 32'hFFFF_FFFF);
      csr_check(unmapped[k], "unmapped address");
    end
    end_load();

    // bit 8 is LEAK_RATE[0] in CTRL and the flag in STATUS
    ilk_check = 1'b1;
    csr_write_register(ADDR_CTRL, 32'h0000_0100);
    check_status_zero("with LEAK_RATE 1");
    csr_write_register(ADDR_CTRL, 32'h0000_0000);
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    csr_check(ADDR_CTRL, "CTRL with the flag set");
    csr_check(ADDR_STATUS, "STATUS with the flag set");

    // bit 1 written to every other control word leaves the flag
    for (logic [15:0] a = ADDR_CTRL; a <= ADDR_CTRL + 16'd7; a++)
      if (a != ADDR_CMD)
        csr_write_register(a, 32'h0000_0002);
    csr_check(ADDR_CTRL, "CTRL with LAST 1");
    csr_check(ADDR_STATUS, "STATUS after bit 1 written to the control words");
    csr_write_register(ADDR_CTRL, 32'h0000_0000);

    // a clear quoting a count other than the current one has no effect
    check_interlock_bits(1'b1, 1'b0, "before a clear with a stale quote");
    status_count--;
    command_write(clear_word(1'b0), acknowledged, execute_edge);
    check_interlock_bits(1'b1, 1'b0, "after a clear with a stale quote");

    // ILK_CLEAR taken at stepped clk phases against reg_clk
    earliest = 1.0e9;
    latest   = 0.0;
    for (int k = 0; k < CROSSING_CLEARS; k++) begin
      if (k > 0)
        pulse_interlock(1, sample_edge);
      wait_edges(8);
      check_interlock_bits(1'b1, 1'b0, $sformatf("before ILK_CLEAR %0d", k));
      repeat (k % 3) @(negedge reg_clk);
      fork
        command_write(clear_word(1'b0), acknowledged, execute_edge);
        begin
          @(request_taken);
          taken_time = $realtime;
          @(posedge clk);
          phase = $realtime - taken_time;
          if (phase < earliest)
            earliest = phase;
          if (phase > latest)
            latest = phase;
        end
      join
      if (!acknowledged)
        fail($sformatf("ILK_CLEAR %0d not acknowledged", k));
      csr_check(ADDR_STATUS, $sformatf("STATUS after ILK_CLEAR %0d", k));
      if (k == 0)
        csr_check(ADDR_CMD, "CMD after ILK_CLEAR");
    end
    $display("%0d clears crossed with the first clk edge %0.3f to %0.3f ns after the request's reg_clk edge, each acting at W",
             CROSSING_CLEARS, earliest, latest);

    // nothing moved
    check_status_zero("at the end");
    csr_check(ADDR_CTRL, "CTRL at the end");
    for (int k = 0; k < 2*SCHEDULE_ENTRIES; k += 9)
      csr_check(ADDR_SCHEDULE + 16'(k), $sformatf("schedule word %0d at the end", k));
    csr_check(ADDR_SCHEDULE + 16'd15, "interval 600000");
    csr_check(ADDR_SCHEDULE + 16'd63, "interval of entry 31");
  endtask

  // --------------------------------------------------------------------------
  // reload_fire
  // --------------------------------------------------------------------------

  task automatic test_reload_fire();
    int       latency;
    bit       driven;
    logic [31:0] first;
    logic [31:0] second;

    run_bist(0);
    write_pattern_sparse(0, 0);
    write_pattern_sparse(1, 1);
    write_entry(0, 0, pattern_value(0, 0));
    write_schedule(0, 0, 1'b1, 2, 4, 2, 120);
    write_schedule(1, 1, 1'b0, 3, 3, 1, 150);
    write_ctrl(1'b1, 1, 0);
    drive_seen = '0;

    fork
      measure_fire_latency('{0}, 0, 4000, latency);
      pulse_trigger();
    join
    if (latency != FIRE_TO_LOAD)
      fail($sformatf("fire latency %0d, expected %0d", latency, FIRE_TO_LOAD));

    // entry 0 three times, entry 1 twice, twice round
    wait_strobes(9, 20000);
    stop_schedule(1, 0);
    wait_stopped();

    for (int e = 0; e < ELEMENTS; e++) begin
      first  = model.tables[0][e];
      second = model.tables[1][e];
      driven = drive_seen[2*e +: 2] != 2'b00;
      if ((first[23:16] != 0 || second[23:16] != 0) && !driven)
        fail($sformatf("element %0d never drove", e));
    end
    check_counters("after the schedule");
    csr_check(ADDR_STATUS, "STATUS after the schedule");
  endtask

  // --------------------------------------------------------------------------
  // reload_fire, restarts and entry changes
  // --------------------------------------------------------------------------

  // One element in each cluster of pattern 2 fires, and BIST left the rest
  // of it at 0
  localparam int RESTART_PATTERN    = 2;
  localparam int RESTART_WIDTH      = 3;
  localparam int RESTART_HALF       = 4;
  localparam int RESTART_INTERVAL   = 276;
  localparam int RESTART_DELAY      = RESTART_INTERVAL - 1;

  // Entry k has the interval 300 + 10k, so the spacing after each strobe
  // names the entry that fired
  localparam int STEP_INTERVAL      = 300;
  localparam int STEP_LAST          = 4;
  localparam int LATE_WRITE_EDGES   = 60;

  localparam int REARM_INTERVAL     = 700;
  localparam int REARM_CLEAR_WAIT   = 60;
  localparam int RELOAD_FIRST_EDGES = 6;

  // The interval is shorter than a reload, so each strobe of the H = 0
  // case follows the reload of its entry as soon as it can
  localparam int HALF_ZERO_DELAY    = 2;
  localparam int HALF_ZERO_INTERVAL = 40;

  // The pair of one element in the cycle after an edge
  task automatic expect_pair(int element, longint edge_index, logic [1:0] pair, string what);
    if (edge_count > edge_index)
      fail($sformatf("drv_out of element %0d after edge %0d looked at after edge %0d", element, edge_index,
                     edge_count));
    while (edge_count < edge_index)
      @(negedge clk);
    if (drv_out[2*element +: 2] !== pair)
      fail($sformatf("element %0d drv_out %b after edge %0d, expected %b %s", element,
                     drv_out[2*element +: 2], edge_index, pair, what));
  endtask

  // The pairs of several elements in the cycle after an edge
  task automatic expect_pairs(int elements [$], longint edge_index, logic [1:0] pair, string what);
    foreach (elements[i])
      expect_pair(elements[i], edge_index, pair, what);
  endtask

  // One element in every cluster of every tile, on a channel that turns with
  // the cluster and the tile. Each cluster decodes N = 0 and H = 0 for itself,
  // so a firing that must give no pulse is checked in every cluster. Element
  // 389 is the one in cluster 0 of tile 3.
  function automatic void cluster_elements(output int elements [$]);
    for (int tile = 0; tile < TILES; tile++)
      for (int cluster = 0; cluster < CHANNELS / 8; cluster++)
        elements.push_back(tile * CHANNELS + 8 * cluster + (tile + cluster + 2) % 8);
  endfunction

  // The elements' delay is one less than the interval, so each firing's
  // delay ends in the cycle that ends at the next strobe's edge L. The
  // channel starts its old burst in that cycle and restarts at L, so the
  // old burst, with the N of its own strobe, shows for the one cycle from
  // edge F + 5.
  task automatic restart_at_delay_end();
    int     elements [$];
    longint abandoned;
    longint restarted;

    cluster_elements(elements);
    begin_load();
    foreach (elements[i])
      write_entry(RESTART_PATTERN, elements[i], entry_word(RESTART_DELAY, RESTART_WIDTH, 255));
    write_schedule(0, RESTART_PATTERN, 1'b0, 2, RESTART_HALF, 0, RESTART_INTERVAL);
    write_schedule(1, RESTART_PATTERN, 1'b0, 0, RESTART_HALF, 0, RESTART_INTERVAL);
    write_ctrl(1'b1, 1, 0);
    end_load();
    pulse_trigger();

    // N = 2 restarted by N = 0
    wait_strobes(2, 4000);
    abandoned = strobe_edges[$];
    expect_pairs(elements, abandoned + FIRE_TO_LOAD + 1, 2'b01,
                 "from the first cycle of a burst of N = 2 restarted as it starts");
    expect_pairs(elements, abandoned + FIRE_TO_LOAD + DRIVE_STAGES, 2'b00,
                 "after the restart by a strobe of N = 0");

    // N = 0 restarted by N = 2, which then runs out
    wait_strobes(1, RESTART_INTERVAL + 100);
    restarted = strobe_edges[$];
    expect_pairs(elements, restarted + FIRE_TO_LOAD + 1, 2'b00,
                 "from a firing of N = 0 restarted as its delay ends");
    write_ctrl(1'b0, 1, 0);
    expect_pairs(elements, restarted + FIRE_TO_LOAD + DRIVE_STAGES + RESTART_DELAY, 2'b01,
                 "at the start of the burst of N = 2");
    wait_quiet(4000);
    wait_stopped();
  endtask

  function automatic int step_interval(int unsigned entry);
    return STEP_INTERVAL + 10 * entry;
  endfunction

  // LAST is lowered from 4 after the first strobe of entry 2, to 1 while
  // entry 2 still has its repeat to fire and, with no repeat, to 0 while
  // entry 3 is already latched. Either entry is followed by entry 0.
  task automatic last_lowered_while_running();
    int     repeats;
    int     last_entry;
    int     expected [3];
    int     spacing;
    int     newest;
    longint first;
    longint execute_edge;

    for (int variant = 0; variant < 2; variant++) begin
      repeats    = 1 - variant;
      last_entry = 1 - variant;
      begin_load();
      for (int k = 0; k <= STEP_LAST; k++)
        write_schedule(k, RESTART_PATTERN, 1'b0, 2, 2, (k == 2) ? repeats : 0, step_interval(k));
      write_ctrl(1'b1, STEP_LAST, 0);
      end_load();
      pulse_trigger();
      wait_strobes(3, 4000);
      first = strobe_edges[$];

      // The model takes the write at its acknowledge, which must come
      // before the next strobe
      wait_edges(variant * LATE_WRITE_EDGES);
      timed_ctrl_write(1'b1, last_entry, 0, execute_edge);
      if (execute_edge <= first || ack_edge >= first + step_interval(2))
        fail($sformatf("LAST written at edge %0d and acknowledged after edge %0d, not between the strobes at %0d and %0d",
                       execute_edge, ack_edge, first, first + step_interval(2)));
      $display("LAST %0d written at edge F + %0d of entry 2 with R = %0d", last_entry, execute_edge - first,
               repeats);

      wait_strobes(3, 4 * STEP_INTERVAL);
      expected[0] = step_interval(2);
      expected[1] = step_interval(repeats ? 2 : 3);
      expected[2] = step_interval(0);
      newest = strobe_edges.size() - 1;
      for (int k = 0; k < 3; k++) begin
        spacing = int'(strobe_edges[newest - 2 + k] - strobe_edges[newest - 3 + k]);
        if (spacing != expected[k])
          fail($sformatf("strobe %0d after LAST %0d came %0d edges after the one before, expected %0d",
                         k + 1, last_entry, spacing, expected[k]));
      end

      wait_strobe_clear(200);
      stop_schedule(last_entry, 0);
      wait_stopped();
    end
  endtask

  // ARM cleared while the reload of entry 1 runs and set again before the
  // reload ends, with trig_in low. No strobe may follow until a new trig_in
  // edge, which starts entry 0 as from idle.
  task automatic arm_cleared_in_reload();
    int          strobes;
    longint      reloading;
    longint      cleared;
    logic [31:0] status;

    begin_load();
    write_schedule(0, RESTART_PATTERN, 1'b0, 2, 2, 1, REARM_INTERVAL);
    write_schedule(1, RESTART_PATTERN, 1'b0, 2, 2, 0, REARM_INTERVAL);
    write_ctrl(1'b1, 1, 0);
    end_load();
    pulse_trigger();
    wait_strobes(2, 4000);
    reloading = strobe_edges[$];
    strobes   = strobe_edges.size();

    wait_edges(REARM_CLEAR_WAIT);
    timed_ctrl_write(1'b0, 1, 0, cleared);
    write_ctrl(1'b1, 1, 0);
    if (cleared <= reloading + RELOAD_FIRST_EDGES || ack_edge >= reloading + RELOAD_WORDS)
      fail($sformatf("ARM cleared at edge %0d and set before edge %0d, not inside the reload after the strobe at %0d",
                     cleared, ack_edge, reloading));
    $display("ARM cleared at edge F + %0d and set again before F + %0d, in the reload after strobe F",
             cleared - reloading, ack_edge - reloading);

    // past the strobe that entry 1 would give
    while (edge_count < reloading + REARM_INTERVAL + 20)
      @(negedge clk);
    if (strobe_edges.size() != strobes)
      fail("fire strobe after ARM was cleared in a reload and set again");
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_RUNNING] !== 1'b0)
      fail("STATUS.RUNNING high after ARM was cleared in a reload and set again");

    pulse_trigger();
    wait_strobes(1, 4000);
    stop_schedule(1, 0);
    wait_stopped();
  endtask

  // Entry 0 fires the elements, whose W is 3, with N = 2 and H = 0, which
  // gives no pulse, and entry 1 fires them again with H = 4. The pairs must
  // stay idle from the first strobe until the second burst starts.
  task automatic half_period_zero();
    int     elements [$];
    longint empty;
    longint restart;
    longint first_drive;

    cluster_elements(elements);
    begin_load();
    foreach (elements[i])
      write_entry(RESTART_PATTERN, elements[i], entry_word(HALF_ZERO_DELAY, RESTART_WIDTH, 255));
    write_schedule(0, RESTART_PATTERN, 1'b0, 2, 0, 0, HALF_ZERO_INTERVAL);
    write_schedule(1, RESTART_PATTERN, 1'b0, 2, RESTART_HALF, 0, HALF_ZERO_INTERVAL);
    write_ctrl(1'b1, 1, 0);
    end_load();
    pulse_trigger();

    // no pulse up to the restart
    wait_strobes(1, 4000);
    empty = strobe_edges[$];
    do
      expect_pairs(elements, edge_count + 1, 2'b00, "in a firing of N = 2 and H = 0");
    while (strobe_edges[$] == empty && edge_count < empty + 2 * RELOAD_WORDS);

    restart     = strobe_edges[$];
    first_drive = restart + FIRE_TO_LOAD + DRIVE_STAGES + HALF_ZERO_DELAY;
    while (edge_count + 1 < first_drive)
      expect_pairs(elements, edge_count + 1, 2'b00, "before the burst of H = 4");

    // H = 4 pulses
    expect_pairs(elements, first_drive, 2'b01, "at the start of the burst of H = 4");
    expect_pairs(elements, first_drive + RESTART_HALF, 2'b10,
                "in the negative half of the first period of H = 4");
    write_ctrl(1'b0, 1, 0);
    wait_quiet(4000);
    wait_stopped();
  endtask

  task automatic test_restart(bit tables_known = 1'b0);
    if (!tables_known)
      run_bist(0);
    restart_at_delay_end();
    last_lowered_while_running();
    arm_cleared_in_reload();
    half_period_zero();
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after the restarts");
  endtask

  // --------------------------------------------------------------------------
  // interleave
  // --------------------------------------------------------------------------

  task automatic test_interleave();
    int          clean [8];
    int unsigned expected [12];
    bit          matched;

    run_bist(0);
    clean = '{5, 170, 300, 420, 560, 690, 840, ELEMENTS - 1};
    foreach (clean[k]) begin
      write_entry(0, clean[k], entry_word((3 * k) % 20, 4, 255));
      write_entry(1, clean[k], entry_word(k, 3, 255));
      write_entry(2, clean[k], entry_word(2 * k, 2, 255));
    end

    // allowance 0 with a leak every cycle: the element cuts on its first
    // on-cycles and reports in every firing of its pattern
    write_entry(1, 262, entry_word(10, 4, 0));
    write_entry(2, ELEMENTS - 70, entry_word(4, 4, 0));

    write_schedule(0, 0, 1'b1, 8, 4, 0, 400);
    write_schedule(1, 1, 1'b0, 4, 4, 0, 400);
    write_schedule(2, 0, 1'b1, 8, 4, 1, 400);
    write_schedule(3, 2, 1'b1, 8, 4, 3, 400);
    write_schedule(4, 1, 1'b0, 4, 4, 0, 400);
    write_schedule(5, 0, 1'b1, 8, 4, 1, 400);
    write_ctrl(1'b1, 5, 0);
    ilk_check = 1'b1;
    pulse_trigger();
    wait_strobes(12, 40000);
    stop_schedule(5, 0);
    wait_stopped();

    // halved after the imaging report, down to one cycle, then restored
    expected = '{8, 4, 4, 8, 8, 4, 2, 1, 4, 1, 8, 8};
    matched  = model.sequencer.sent_log.size() == 12;
    for (int k = 0; k < 12 && matched; k++)
      matched = model.sequencer.sent_log[k] == expected[k];
    if (!matched)
      fail("schedule did not take the planned shortening steps");
    if (model.sequencer.ambiguous)
      fail("an over-limit report changed next to a therapy strobe");
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT");
    csr_check(ADDR_BURST_CYCLES, "BURST_CYCLES");
  endtask

  // --------------------------------------------------------------------------
  // longest
  // --------------------------------------------------------------------------

  // Scaled to the run time: a firing of 13,750 cycles. The 24-bit range of
  // the interval is covered by the read-back.
  localparam int LONG_DELAY    = 1000;
  localparam int LONG_CYCLES   = 25;
  localparam int LONG_HALF     = 255;
  localparam int LONG_INTERVAL = 14000;

  // +full_size runs the longest firing, 65,535 + 2 x 255 x 1,023 = 587,265
  // cycles, outside the sign-off bench. Its interval is the shortest that
  // still ends the burst before the imaging swap.
  localparam int FULL_DELAY    = 65535;
  localparam int FULL_CYCLES   = 1023;
  localparam int FULL_INTERVAL = 587267;

  task automatic test_longest(bit tables_known = 1'b0);
    longint therapy_strobe;
    longint imaging_strobe;
    longint last_pulse;
    longint expected_last;
    int     delay;
    int     cycles;
    int     interval;

    delay    = LONG_DELAY;
    cycles   = LONG_CYCLES;
    interval = LONG_INTERVAL;
    if ($test$plusargs("full_size")) begin
      delay    = FULL_DELAY;
      cycles   = FULL_CYCLES;
      interval = FULL_INTERVAL;
    end

    if (!tables_known)
      run_bist(0);

    // interval read-back at the top of the range
    write_schedule(2, 0, 1'b1, 1023, 255, 0, 600000);
    write_schedule(3, 0, 1'b1, 1023, 255, 0, 24'hFFFFFF);
    for (int k = 4; k < 8; k++)
      csr_check(ADDR_SCHEDULE + 16'(k), $sformatf("schedule word %0d", k));

    write_entry(0, 0, entry_word(delay, LONG_HALF, 255));
    write_entry(0, ELEMENTS / 2 + 3, entry_word(0, LONG_HALF, 255));
    write_entry(0, ELEMENTS - 1, entry_word(40, 100, 255));
    write_entry(1, 0, entry_word(0, 1, 255));
    write_entry(1, ELEMENTS / 2 + 3, entry_word(3, 2, 255));
    write_entry(1, ELEMENTS - 1, entry_word(0, 2, 255));
    write_schedule(0, 0, 1'b1, cycles, LONG_HALF, 0, interval);
    write_schedule(1, 1, 1'b0, 1, 2, 0, 300);
    write_ctrl(1'b1, 1, 0);
    pulse_trigger();
    wait_strobes(1, 4000);
    therapy_strobe = strobe_edges[$];
    wait_strobes(1, interval + 4000);
    imaging_strobe = strobe_edges[$];

    // The old burst can show on drv_out until edge F + 5 of the imaging
    // strobe, and the imaging burst from edge F + 6 on
    wait (edge_count >= imaging_strobe + FIRE_TO_LOAD + DRIVE_STAGES);
    last_pulse = last_active_edge;
    stop_schedule(1, 0);

    expected_last = therapy_strobe + FIRE_TO_LOAD + DRIVE_STAGES - 1 + delay + 2*LONG_HALF*cycles;
    if (imaging_strobe - therapy_strobe != interval)
      fail($sformatf("imaging strobe %0d edges after the therapy strobe, expected %0d",
                     imaging_strobe - therapy_strobe, interval));
    if (last_pulse != expected_last)
      fail($sformatf("last therapy pulse at edge %0d, expected %0d", last_pulse, expected_last));
    if (last_pulse >= imaging_strobe + FIRE_TO_LOAD)
      fail("imaging swap before the last therapy pulse");
    $display("longest firing %0d cycles, interval %0d, imaging swap %0d edges after the last pulse",
             expected_last - therapy_strobe - FIRE_TO_LOAD - DRIVE_STAGES + 1, interval,
             imaging_strobe + FIRE_TO_LOAD - last_pulse);
  endtask

  // --------------------------------------------------------------------------
  // cutoff
  // --------------------------------------------------------------------------

  task automatic measure_crossings(int hot [], int timeout_edges, output int worst);
    longint idle_edge [];
    longint start;
    int     latency;
    bit     done;
    start     = edge_count;
    idle_edge = new[hot.size()];
    foreach (idle_edge[k])
      idle_edge[k] = -1;
    worst = -1;
    done  = 1'b0;
    while (!done && edge_count - start < timeout_edges) begin
      @(negedge clk);
      done = 1'b1;
      foreach (hot[k]) begin
        if (idle_edge[k] < 0 && model.transmit.crossing_edge[hot[k]] >= start
            && drv_out[2*hot[k] +: 2] === 2'b00)
          idle_edge[k] = edge_count;
        done &= idle_edge[k] >= 0;
      end
    end
    foreach (hot[k]) begin
      if (idle_edge[k] < 0) begin
        fail($sformatf("element %0d did not cut", hot[k]));
        continue;
      end
      latency = int'(idle_edge[k] - model.transmit.crossing_edge[hot[k]]);
      if (latency > worst)
        worst = latency;
      if (latency != 3)
        fail($sformatf("element %0d idle %0d edges after its crossing, expected 3", hot[k], latency));
    end
  endtask

  task automatic test_cutoff();
    int          hot [];
    int          worst;
    int          strobes;
    longint      sample_edge;
    longint      idle_edge;
    logic [31:0] status;
    bit          acknowledged;
    longint      execute_edge;
    int          ilk_low;
    longint      first_low;
    int          live;
    longint      first_live;

    run_bist(0);

    // a one-cycle ilk_in pulse is latched until ILK_CLEAR
    ilk_check = 1'b1;
    latch_and_clear("while idle");

    // the clear of release 1.1, CMD = 0x2, quotes a count of 0
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "before CMD 0x2");
    command_write(32'h2, acknowledged, execute_edge);
    check_interlock_bits(status_count != 16'h0, 1'b0, "after CMD 0x2, which quotes 0");
    if (status_count != 16'h0) begin
      command_write(clear_word(1'b0), acknowledged, execute_edge);
      check_interlock_bits(1'b0, 1'b0, "after a clear quoting the count");
    end

    // over-limit crossing, no leak: allowance 1 passes at 257 on-cycles
    hot = '{3, 200, 401, ELEMENTS - 150, ELEMENTS - 2};
    foreach (hot[k])
      write_entry(0, hot[k], entry_word(5 * k, 8, 1));
    write_entry(0, 64, entry_word(2, 4, 255));
    write_entry(0, ELEMENTS - 40, entry_word(2, 4, 255));
    write_schedule(0, 0, 1'b1, 30, 8, 0, 1000);
    write_ctrl(1'b1, 0, 15);
    ilk_check = 1'b1;
    pulse_trigger();
    measure_crossings(hot, 2000, worst);
    $display("cutoff latency %0d edges from the accumulator crossing", worst);
    write_ctrl(1'b0, 0, 15);
    wait_edges(600);
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_OVER_LIMIT] !== 1'b1)
      fail("STATUS.OVER_LIMIT low while elements are cut");
    if (ilk_out !== 1'b1)
      fail("ilk_out low while elements are cut");

    // the flag cleared under an over-limit cut: ilk_out stays high
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "under an over-limit cut");
    fork
      command_write(clear_word(1'b0), acknowledged, execute_edge);
      begin
        @(request_taken);
        watch_outputs(taken_edge, taken_edge + REGISTER_EXECUTE + 12, ilk_low, first_low, live, first_live);
      end
    join
    if (ilk_low != 0)
      fail($sformatf("ilk_out low after edge %0d with an over-limit cut standing", first_low));
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_ILK_LATCHED:STATUS_OVER_LIMIT] !== 3'b001)
      fail($sformatf("STATUS[8:6] %b after ILK_CLEAR under an over-limit cut, expected 001",
                     status[STATUS_ILK_LATCHED:STATUS_OVER_LIMIT]));

    // leak every cycle empties the accumulators and releases the cut. The
    // model takes the new rate at the acknowledge, after the hardware, so
    // ilk_out is not compared until both have drained.
    ilk_check = 1'b0;
    write_ctrl(1'b0, 0, 0);
    wait_quiet(4000);
    wait_stopped();
    if (ilk_out !== 1'b0)
      fail("ilk_out high with no element cut");
    ilk_check = 1'b1;

    // ilk_in: one element in every cluster, driving without gaps
    begin_load();
    for (int c = 0; c < ELEMENTS / 8; c++)
      write_entry(1, 8*c + c % 8, entry_word(c % 8, 6, 255));
    end_load();
    write_schedule(0, 1, 1'b0, 40, 6, 0, 2000);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(30);
    ilk_in      = 1'b1;
    sample_edge = edge_count + 1;
    while (drv_out !== '0 && edge_count < sample_edge + 16)
      @(negedge clk);
    idle_edge = edge_count;
    if (drv_out !== '0)
      fail("ilk_in did not cut the drives");
    else if (idle_edge - sample_edge + 1 > 6)
      fail($sformatf("ilk_in cut after %0d cycles, limit 6", idle_edge - sample_edge + 1));
    $display("ilk_in cut every drive %0d cycles after its sampling edge", idle_edge - sample_edge + 1);
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_ILK_IN] !== 1'b1 || status[STATUS_ILK_LATCHED] !== 1'b1)
      fail($sformatf("STATUS[8:7] %b while ilk_in is high, expected 11", status[STATUS_ILK_LATCHED:STATUS_ILK_IN]));
    if (ilk_out !== 1'b1)
      fail("ilk_out low while ilk_in is high");

    // the drives stay idle after ilk_in falls, until ILK_CLEAR
    ilk_in = 1'b0;
    repeat (40) begin
      @(negedge clk);
      if (drv_out !== '0 || ilk_out !== 1'b1)
        fail("drives or ilk_out released by the fall of ilk_in");
    end
    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
    clear_and_resume(1'b0, "after ilk_in fell");
    wait_quiet(4000);

    // test_mode holds every drive and trig_out low and ilk_out high
    wait_strobes(1, 4000);
    wait_edges(25);
    drive_check = 1'b0;
    ilk_check   = 1'b0;
    test_mode   = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (drv_out !== '0 || trig_out !== 1'b0 || ilk_out !== 1'b1)
        fail("test_mode does not hold the outputs");
    end
    test_mode = 1'b0;
    wait_edges(2);
    drive_check = 1'b1;
    wait_edges(8);
    ilk_check = 1'b1;

    // a strobe under test_mode reaches the channels but not trig_out
    strobes = strobe_edges.size();
    while (edge_count < model.sequencer.latest - 12)
      @(negedge clk);
    drive_check = 1'b0;
    ilk_check   = 1'b0;
    test_mode   = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (trig_out !== 1'b0)
        fail("trig_out high under test_mode");
      if (drv_out !== '0 || ilk_out !== 1'b1)
        fail("test_mode does not hold the outputs during a firing");
    end
    test_mode = 1'b0;
    if (strobe_edges.size() != strobes + 1)
      fail("no strobe was due under test_mode");
    wait_edges(2);
    drive_check = 1'b1;
    wait_edges(8);
    ilk_check = 1'b1;
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after a strobe under test_mode");

    write_ctrl(1'b0, 0, 0);
    wait_quiet(4000);
  endtask

  // --------------------------------------------------------------------------
  // cutoff, latched interlock
  // --------------------------------------------------------------------------

  // Pattern 1 of the cutoff run drives one element of every cluster without
  // gaps, so a drive window shows at W + 5. Bursts of 2,400 cycles alternate
  // therapy and imaging, 2,600 cycles apart.
  localparam int LATCH_CYCLES   = 200;
  localparam int LATCH_HALF     = 6;
  localparam int LATCH_INTERVAL = 2600;

  task automatic test_interlock();
    longint      sample_edge;
    longint      idle_edge;
    longint      execute_edge;
    longint      first_low;
    longint      first_live;
    longint      snapshot_taken [7];
    logic [1:0]  snapshot_bits  [7];
    logic [15:0] snapshot_count [7];
    longint      events;
    logic [31:0] data;
    int          ilk_low;
    int          live;
    int          snapshot_offset;
    bit          acknowledged;
    bit          known;
    bit          registered;
    bit          latched;

    write_schedule(0, 1, 1'b1, LATCH_CYCLES, LATCH_HALF, 0, LATCH_INTERVAL);
    write_schedule(1, 1, 1'b0, LATCH_CYCLES, LATCH_HALF, 0, LATCH_INTERVAL);
    write_ctrl(1'b1, 1, 0);
    ilk_check = 1'b1;
    pulse_trigger();

    // therapy burst: one-cycle pulse, cut from I + 5, cleared in the burst
    wait_strobes(1, 4000);
    wait_edges(30);
    pulse_interlock(1, sample_edge);
    while (drv_out !== '0 && edge_count < sample_edge + 16)
      @(negedge clk);
    idle_edge = edge_count;
    if (idle_edge != sample_edge + SAMPLE_TO_DRIVE)
      fail($sformatf("one-cycle ilk_in pulse at edge %0d idled the drives after edge %0d, expected I + %0d",
                     sample_edge, idle_edge, SAMPLE_TO_DRIVE));
    wait_edges(60);
    check_interlock_bits(1'b1, 1'b0, "after a one-cycle pulse in a therapy burst");
    clear_and_resume(1'b0, "in a therapy burst");

    // a pulse that ends before W - 1, after the read that gave the quote,
    // is counted, so the clear has no effect
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "before a clear that a pulse races");
    clear_racing(-3, -1, execute_edge, ilk_low, first_low, live, first_live);
    if (ilk_low != 0 || live != 0)
      fail($sformatf("pulse sampled from W - 3 to W - 2: ilk_out low %0d and drives live %0d cycles, W %0d",
                     ilk_low, live, execute_edge));
    check_interlock_bits(1'b1, 1'b0, "after a clear that an unread pulse made stale");
    clear_and_resume(1'b0, "after a stale clear");

    // a pulse between two edges is not seen
    @(negedge clk);
    #(period_ns / 8.0);
    ilk_in = 1'b1;
    #(period_ns / 8.0);
    ilk_in = 1'b0;
    wait_edges(8);
    if (ilk_out !== 1'b0)
      fail("ilk_out high after a pulse that no edge sampled");
    check_interlock_bits(1'b0, 1'b0, "after a pulse that no edge sampled");

    // imaging firing: cleared in it, then latched again across the next
    // strobe, which is still issued and counted
    wait_strobes(1, LATCH_INTERVAL + 400);
    wait_edges(30);
    pulse_interlock(1, sample_edge);
    wait_edges(20);
    clear_and_resume(1'b0, "in an imaging firing");
    while (edge_count < strobe_edges[$] + LATCH_INTERVAL - 100)
      @(negedge clk);
    pulse_interlock(1, sample_edge);
    wait_strobes(1, 400);
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after a strobe under the flag");
    csr_check(ADDR_STATUS, "STATUS after a strobe under the flag");
    clear_and_resume(1'b0, "after a strobe under the flag");

    // clear at W with ilk_in first sampled high at W - 1, W and W + 1, for
    // one sampling edge and for three
    for (int cycles = 3; cycles >= 1; cycles -= 2) begin
      if (cycles == 1)
        wait_strobes(1, LATCH_INTERVAL + 400);
      for (int first_high = -1; first_high <= 1; first_high++) begin
        pulse_interlock(1, sample_edge);
        wait_edges(8);
        check_interlock_bits(1'b1, 1'b0, $sformatf("before a clear met by ilk_in at W%0d", first_high));
        clear_racing(first_high, first_high + cycles, execute_edge, ilk_low, first_low, live, first_live);
        if (first_high < 1 && (ilk_low != 0 || live != 0))
          fail($sformatf("ilk_in high for %0d edges from W%0d: ilk_out low %0d and drives live %0d cycles",
                         cycles, first_high, ilk_low, live));
        if (first_high == 1 && (ilk_low != 1 || first_low != execute_edge + 1 || live != 1
                                || first_live != execute_edge + CLEAR_TO_DRIVE))
          fail($sformatf("ilk_in sampled high from W + 1: ilk_out low %0d cycles from %0d, drives live %0d from %0d, W %0d",
                         ilk_low, first_low, live, first_live, execute_edge));
        $display("ILK_CLEAR with ilk_in sampled high for %0d edges from W%s: ilk_out low %0d and drives live %0d cycles",
                 cycles, signed_offset(first_high), ilk_low, live);
        check_interlock_bits(1'b1, 1'b0, $sformatf("after a clear met by ilk_in at W%0d", first_high));
        clear_and_resume(1'b0, $sformatf("after the case W%0d", first_high));
      end
    end

    // clear while ilk_in is high, then with the flag already 0
    wait_strobes(1, LATCH_INTERVAL + 400);
    wait_edges(20);
    @(negedge clk);
    ilk_in = 1'b1;
    wait_edges(10);
    check_interlock_bits(1'b1, 1'b1, "before ILK_CLEAR while ilk_in is high");
    command_write(clear_word(1'b0), acknowledged, execute_edge);
    if (!acknowledged)
      fail("ILK_CLEAR while ilk_in is high not acknowledged");
    check_interlock_bits(1'b1, 1'b1, "after ILK_CLEAR while ilk_in is high");
    ilk_in = 1'b0;
    wait_edges(10);
    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
    clear_and_resume(1'b0, "after ilk_in fell");
    fork
      command_write(clear_word(1'b0), acknowledged, execute_edge);
      begin
        @(request_taken);
        watch_outputs(taken_edge, taken_edge + REGISTER_EXECUTE + 12, ilk_low, first_low, live, first_live);
      end
    join
    if (!acknowledged || live != REGISTER_EXECUTE + 13 || ilk_low != REGISTER_EXECUTE + 13)
      fail($sformatf("ILK_CLEAR with the flag at 0: acknowledged %b, drives live %0d and ilk_out low %0d of %0d cycles",
                     acknowledged, live, ilk_low, REGISTER_EXECUTE + 13));
    csr_check(ADDR_CMD, "CMD after ILK_CLEAR");

    // test_mode with the flag set: the flag outlasts it
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    drive_check = 1'b0;
    ilk_check   = 1'b0;
    test_mode   = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (drv_out !== '0 || ilk_out !== 1'b1)
        fail("test_mode does not hold the outputs with the flag set");
    end
    test_mode = 1'b0;
    wait_edges(2);
    drive_check = 1'b1;
    ilk_check   = 1'b1;
    wait_edges(20);
    if (drv_out !== '0 || ilk_out !== 1'b1)
      fail("the flag did not hold the cut after test_mode");
    check_interlock_bits(1'b1, 1'b0, "after test_mode");
    clear_and_resume(1'b0, "after test_mode");
    wait_strobe_clear(200);
    write_ctrl(1'b0, 1, 0);
    wait_quiet(8000);

    // STATUS bit 8 follows bit 7 by one edge: ilk_in first sampled at a
    // stepped edge after the read is taken
    for (int offset = 0; offset < 7; offset++) begin
      fork
        timed_transfer(1'b0, ADDR_STATUS, '0, data, acknowledged);
        begin
          @(request_taken);
          set_ilk_at(taken_edge + offset, 1'b1);
        end
      join
      snapshot_taken[offset] = taken_edge;
      snapshot_bits[offset]  = data[STATUS_ILK_LATCHED:STATUS_ILK_IN];
      snapshot_count[offset] = data[STATUS_ILK_COUNT +: 16];
      ilk_in = 1'b0;
      wait_edges(4);
      check_interlock_bits(1'b1, 1'b0, "after a STATUS snapshot");
      command_write(clear_word(1'b0), acknowledged, execute_edge);
    end
    snapshot_offset = -1;
    for (int offset = 0; offset < 7; offset++) begin
      if (snapshot_bits[offset] === 2'b01) begin
        if (snapshot_offset >= 0)
          fail("STATUS[8:7] read 01 at two offsets");
        snapshot_offset = offset;
      end
    end
    if (snapshot_offset < 0)
      fail("STATUS[8:7] never read 01 in the cycle after ilk_in was first sampled high");
    else begin
      for (int offset = 0; offset < 7; offset++) begin
        model.transmit.interlock_after(snapshot_taken[offset] + snapshot_offset, known, registered, latched, events);
        if (!known || snapshot_bits[offset] !== {latched, registered}
            || snapshot_count[offset] !== model.transmit.count_value(events))
          fail($sformatf("STATUS[8:7] %b and ILK_COUNT %h with ilk_in first sampled %0d edges after the read was taken, expected %b and %h",
                         snapshot_bits[offset], snapshot_count[offset], offset, {latched, registered},
                         model.transmit.count_value(events)));
      end
      $display("STATUS[8:7] from ilk_in first sampled 0 to 6 edges after the read was taken: %b %b %b %b %b %b %b",
               snapshot_bits[0], snapshot_bits[1], snapshot_bits[2], snapshot_bits[3], snapshot_bits[4],
               snapshot_bits[5], snapshot_bits[6]);
    end
  endtask

  // --------------------------------------------------------------------------
  // rxbus
  // --------------------------------------------------------------------------

  task automatic test_rxbus();
    logic [RX_BITS-1:0] marker;
    longint             sample_edge;
    rx_check = 1'b1;

    // walking one and walking zero, valid every cycle
    for (int i = 0; i < RX_BITS; i++) begin
      @(negedge clk);
      rx_in_valid = 1'b1;
      rx_in_data  = '0;
      rx_in_data[i] = 1'b1;
    end
    for (int i = 0; i < RX_BITS; i++) begin
      @(negedge clk);
      rx_in_data    = '1;
      rx_in_data[i] = 1'b0;
    end

    // random valid and data
    rx_mode = 1;
    wait_edges(400);
    rx_mode = 0;

    // data held while valid is low
    for (int k = 0; k < 30; k++) begin
      @(negedge clk);
      rx_in_valid = 1'b0;
      rx_in_data  = random_word();
    end

    // a marked sample crosses in exactly eight cycles
    marker = random_word();
    @(negedge clk);
    rx_in_valid = 1'b1;
    rx_in_data  = marker;
    sample_edge = edge_count + 1;
    @(negedge clk);
    rx_in_valid = 1'b0;
    rx_in_data  = ~marker;
    while (!(rx_out_valid === 1'b1 && rx_out_data === marker) && edge_count < sample_edge + 20)
      @(negedge clk);
    if (edge_count - sample_edge + 1 != RX_STAGES)
      fail($sformatf("receive bus crossing %0d cycles, expected %0d", edge_count - sample_edge + 1, RX_STAGES));
    wait_edges(20);

    if (~rx_seen_one != 0 || ~rx_seen_zero != 0)
      fail("a receive bit lane did not toggle");
    if (rx_compared < 900)
      fail($sformatf("only %0d receive samples compared", rx_compared));
  endtask

  // --------------------------------------------------------------------------
  // Reset tasks
  // --------------------------------------------------------------------------

  task automatic pulse_reg_reset(real length_ns);
    master_abort = !master_holds;
    reg_rst_n    = 1'b0;
    resets_seen++;
    -> reset_asserted;
    fork
      #(length_ns);
      begin
        int edges;
        edges = 0;
        while (reg_rst_n == 1'b0) begin
          @(negedge reg_clk);
          edges++;
          if (edges >= ACK_LOW_EDGES && reg_rst_n == 1'b0 && csr_ack !== 1'b0)
            fail("csr_ack high in reg_rst_n");
        end
      end
    join_any
    reg_rst_n    = 1'b1;
    master_abort = 1'b0;
    -> reset_released;
  endtask

  task automatic pulse_both_resets(real length_ns);
    master_abort = !master_holds;
    fork
      pulse_clk_reset(length_ns, 1'b1);
      begin
        @(clk_reset_released);
        master_abort = 1'b0;
        -> both_resets_released;
      end
    join
  endtask

  // Register cycles from a request to its acknowledge falling
  task automatic measure_transfer(output int reg_cycles, output int ack_edges);
    logic [31:0] data;
    bit          acknowledged;
    longint      request_edge;
    reg_cycles = 0;
    ack_edges  = 0;
    fork
      csr_transfer(1'b0, ADDR_CTRL, '0, data, acknowledged);
      begin
        @(posedge csr_req);
        request_edge = edge_count;
        fork
          begin
            @(posedge csr_ack);
            ack_edges = int'(edge_count - request_edge);
          end
          begin
            do begin
              @(posedge reg_clk);
              reg_cycles++;
            end while (!(csr_ack === 1'b0 && csr_req === 1'b0));
          end
        join
      end
    join
    $display("register transfer %0d reg_clk cycles, acknowledge %0d clk edges after the request",
             reg_cycles, ack_edges);
  endtask

  // A table write with reg_rst_n in a given reg_clk cycle of its transfer,
  // then an access in the first cycle after the reset
  task automatic reg_reset_during_write(int unsigned pattern, int unsigned entry, logic [31:0] new_value,
                                        int cycle, bit both, bit dropped, logic [15:0] first_address);
    logic [31:0] old_value;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit          acknowledged;
    model.read_register(table_address(pattern, entry), old_value, mask);
    fork
      csr_transfer(1'b1, table_address(pattern, entry), new_value, rdata, acknowledged);
      begin
        @(posedge csr_req);
        repeat (cycle) @(posedge reg_clk);
        #1;
        if (both)
          pulse_both_resets(RESET_NS);
        else
          pulse_reg_reset(RESET_NS);
      end
    join
    if (acknowledged)
      model.write_register(table_address(pattern, entry), new_value);
    first_access(first_address, $sformatf("first access after the reset in cycle %0d", cycle));
    check_settled_entry(pattern, entry, old_value, new_value, acknowledged, dropped);
  endtask

  // A read is acknowledged and still held when one domain's reset meets it.
  // The master lowers the request once the acknowledge has fallen and at
  // once raises a table write, which waits behind a BIST run if one runs, so
  // an acknowledge left in the reg_clk synchronizer must not complete it.
  // With to_b1 set, the master holds the request on through the reset. A
  // held write, with held_write set, is acknowledged again from B1, and a
  // read is taken again at B1 + 2 and acknowledged with its own data.
  task automatic held_acknowledge_reset(bit clk_domain, logic [15:0] held_address, int unsigned pattern,
                                        int unsigned entry, logic [31:0] value, bit behind_bist,
                                        bit to_b1 = 1'b0, bit held_write = 1'b0);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] status;
    bit          acknowledged;
    int          waited;
    int          rises;

    @(negedge reg_clk);
    csr_write = held_write;
    csr_addr  = held_address;
    csr_wdata = ~value;
    csr_req   = 1'b1;
    waited    = 0;
    while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the held read at %h", held_address));
      csr_req = 1'b0;
      return;
    end
    if (held_write)
      model.write_register(held_address, ~value);
    else begin
      model.read_register(held_address, expected, mask);
      if ((csr_rdata & mask) !== (expected & mask))
        fail($sformatf("held read at %h returned %h, expected %h", held_address, csr_rdata, expected));
    end
    repeat (2) @(negedge reg_clk);

    acknowledged = 1'b0;
    rises        = 0;
    fork
      begin
        if (clk_domain)
          pulse_clk_reset(RESET_NS);
        else
          pulse_reg_reset(RESET_NS);
      end
      begin
        waited = 0;
        while (csr_ack === 1'b1 && waited < 8) begin
          @(negedge reg_clk);
          waited++;
        end
        if (csr_ack === 1'b1)
          fail("csr_ack still high after the reset met it");
        if (to_b1) begin
          waited = 0;
          while (csr_ack !== 1'b1 && waited < 40) begin
            @(negedge reg_clk);
            waited++;
          end
          model.read_register(held_address, expected, mask);
          if (held_write && (csr_ack !== 1'b1 || reg_edge_clk.size() != HELD_ACK_EDGE))
            fail($sformatf("write acknowledged and held through the reset: csr_ack %b at reg_clk edge %0d after it, expected 1 at B1",
                           csr_ack, reg_edge_clk.size()));
          if (!held_write && (csr_ack !== 1'b1 || reg_edge_clk.size() < RESET_TAKE_EDGE + 3
                              || (csr_rdata & mask) !== (expected & mask)))
            fail($sformatf("read acknowledged and held through the reset: csr_ack %b at reg_clk edge %0d after it, csr_rdata %h, expected a new access with %h",
                           csr_ack, reg_edge_clk.size(), csr_rdata, expected));
        end
        csr_req = 1'b0;
        @(negedge reg_clk);
        csr_write = 1'b1;
        csr_addr  = table_address(pattern, entry);
        csr_wdata = value;
        csr_req   = 1'b1;
        waited    = 0;
        while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        acknowledged = (csr_ack === 1'b1);
      end
    join
    if (!acknowledged) begin
      fail($sformatf("no acknowledge for the write raised after %s", clk_domain ? "rst_n" : "reg_rst_n"));
      csr_req = 1'b0;
      return;
    end

    // exactly one acknowledge, not before the run has ended
    csr_req = 1'b0;
    do
      @(negedge reg_clk);
    while (csr_ack === 1'b1);
    repeat (4) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1)
        rises++;
    end
    if (rises != 0)
      fail("second acknowledge after the write raised behind the reset");
    if (behind_bist) begin
      csr_read_register(ADDR_STATUS, status);
      if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b1)
        fail($sformatf("table write acknowledged during BIST, STATUS %h", status));
      model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
    end
    model.write_register(table_address(pattern, entry), value);
    csr_check(table_address(pattern, entry), "write raised after a reset met an acknowledge");
    csr_check(table_address(pattern, entry ^ 1), "neighbour of that write");
  endtask

  // --------------------------------------------------------------------------
  // Transfers met by a reset
  // --------------------------------------------------------------------------

  localparam int CLK_RESET   = 0;
  localparam int REG_RESET   = 1;
  localparam int BOTH_RESETS = 2;

  // reg_clk cycles that a sweep may take before the transfer has ended
  localparam int SWEEP_LIMIT = 16;

  // Outcomes of an access met by a reset
  localparam int NOT_EXECUTED = 0;
  localparam int EXECUTED     = 1;
  localparam int OLD_OR_NEW   = 2;

  function automatic string reset_name(int kind);
    case (kind)
      CLK_RESET: return "rst_n";
      REG_RESET: return "reg_rst_n";
      default:   return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(int kind);
    case (kind)
      CLK_RESET: pulse_clk_reset(RESET_NS);
      REG_RESET: pulse_reg_reset(RESET_NS);
      default:   pulse_both_resets(RESET_NS);
    endcase
  endtask

  function automatic string met_point(bit by_clk, int offset);
    if (by_clk)
      return $sformatf("E2 = the first clk edge after Q0 + %0d", offset);
    return $sformatf("reg_clk edge %0d after the request", offset);
  endfunction

  function automatic string met_acknowledge(bit held);
    if (held)
      return "held and acknowledged at B1";
    return "acknowledged before A1";
  endfunction

  // An access raised in the first reg_clk cycle after a reset ends is taken
  // at B1 + 2 and acknowledged from Q0 + 3 to Q0 + 6
  task automatic first_access(logic [15:0] address, string what);
    csr_check(address, what);
    if (ack_reg_edges < RESET_TAKE_EDGE + 3 || ack_reg_edges > RESET_TAKE_EDGE + 6)
      fail($sformatf("%s acknowledged at reg_clk edge %0d after the reset, expected %0d to %0d", what,
                     ack_reg_edges, RESET_TAKE_EDGE + 3, RESET_TAKE_EDGE + 6));
  endtask

  // A transfer that the master holds through a reset asserted offset
  // reg_clk edges after the request rises, or with by_clk set so that edge
  // E2 of rst_n is offset clk edges after the first clk edge after Q0. For a
  // write the outcome follows the interface's table of phases: the clk side
  // sees the request at S and grants it at K, and rst_n acts at E2,
  // reg_rst_n alone at Y, after K of an access that waits for nothing. A
  // read is never held, so its acknowledge carries its own data.
  task automatic transfer_met_by_reset(int kind, bit write, logic [15:0] address, logic [31:0] data, bit by_clk,
                                       int offset, output logic [31:0] rdata, output int outcome,
                                       output bit held, output bit ended);
    bit          acknowledged;
    bit          taken;
    bit          request_at_a1;
    longint      asserted_edge;
    longint      seen_edge;
    longint      execute_edge;
    longint      e2;
    realtime     q0_time;
    realtime     a1_time;
    realtime     asserted_time;

    master_holds = 1'b1;
    q0_time      = -1.0;
    execute_edge = -1;
    fork
      timed_transfer(write, address, data, rdata, acknowledged);
      begin
        @(request_taken);
        q0_time      = $realtime;
        seen_edge    = taken_edge + SEEN_EDGE;
        execute_edge = taken_edge + ((address == ADDR_CMD || address >= ADDR_SCHEDULE) ? REGISTER_EXECUTE
                                                                                        : TABLE_EXECUTE);
        if (write && address == ADDR_CMD)
          model.command(execute_edge, data);
      end
      begin
        @(posedge csr_req);
        if (by_clk) begin
          @(request_taken);
          while (edge_count < taken_edge + offset - 2)
            @(negedge clk);
          #0.1;
        end
        else begin
          repeat (offset) @(posedge reg_clk);
          #1;
        end
        asserted_edge = edge_count;
        asserted_time = $realtime;
        pulse_reset(kind);
      end
      begin
        @(reset_asserted);
        repeat (2) @(posedge reg_clk);
        a1_time       = $realtime;
        request_at_a1 = csr_req;
      end
    join
    master_holds = 1'b0;
    ilk_check    = 1'b1;
    ended        = acknowledged && ack_low_time < asserted_time;

    // the phase at E2 or Y decides, for a write taken before A1 and held
    taken = q0_time >= 0.0 && q0_time < a1_time;
    held  = write && taken && request_at_a1 === 1'b1;
    e2    = asserted_edge + 2;
    if (!held || kind == REG_RESET)
      outcome = EXECUTED;
    else if (seen_edge + 1 >= e2)
      outcome = NOT_EXECUTED;
    else if (execute_edge <= e2)
      outcome = EXECUTED;
    else
      outcome = OLD_OR_NEW;

    if (!acknowledged)
      fail($sformatf("%s of %h held through %s not acknowledged", write ? "write" : "read", address,
                     reset_name(kind)));
    else if (held && ack_reg_edges != HELD_ACK_EDGE)
      fail($sformatf("write to %h held through %s acknowledged at reg_clk edge %0d after it, expected B1 (%0d)",
                     address, reset_name(kind), ack_reg_edges, HELD_ACK_EDGE));
    else if (!write && ack_after_reset && ack_reg_edges > 0 && ack_reg_edges < RESET_TAKE_EDGE + 3)
      fail($sformatf("read of %h met by %s acknowledged at reg_clk edge %0d after it, before a new access could end",
                     address, reset_name(kind), ack_reg_edges));
  endtask

  task automatic write_met_by_reset(int kind, logic [15:0] address, logic [31:0] data, bit by_clk, int offset,
                                    output int outcome, output bit held, output bit ended);
    logic [31:0] rdata;
    transfer_met_by_reset(kind, 1'b1, address, data, by_clk, offset, rdata, outcome, held, ended);
  endtask

  // A read met by a reset returns the data of its own access, taken again
  // after the reset when the reset came before its acknowledge
  task automatic read_met_by_reset(int kind, logic [15:0] address, bit by_clk, int offset, output bit ended);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    int          outcome;
    bit          held;
    longint      first_edge;
    first_edge = edge_count;
    transfer_met_by_reset(kind, 1'b0, address, '0, by_clk, offset, rdata, outcome, held, ended);
    model.read_register(address, expected, mask);
    if (address == ADDR_STATUS)
      model.interlock_status(first_edge, ack_edge, expected, mask);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of %h met by %s at %s returned %h, expected %h (mask %h)", address, reset_name(kind),
                     met_point(by_clk, offset), rdata, expected, mask));
  endtask

  // A write raised after the reset's assertion, first sampled at the
  // edge-th rising reg_clk edge after it. The port takes it at the first
  // edge, ahead of A1, where it is held, and at A1 it takes nothing, so the
  // request is taken at B1 + 2 as a new one.
  task automatic write_raised_in_reset(int kind, int edge_index);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] mask;
    bit          acknowledged;
    bit          executed;
    int          rested;
    int          ack_at;

    address   = table_address(7, 512 + met_entry);
    new_value = entry_word(met_entry, 3, 7);
    met_entry++;
    model.read_register(address, old_value, mask);
    master_holds = 1'b1;
    rested       = 0;
    while (rested < PORT_REST_EDGES || reg_edge_clk.size() < RESET_TAKE_EDGE + 2) begin
      @(negedge reg_clk);
      rested = (csr_req === 1'b0 && csr_ack === 1'b0) ? rested + 1 : 0;
    end
    @(posedge reg_clk);
    #1;
    fork
      pulse_reset(kind);
      begin
        repeat (edge_index) @(negedge reg_clk);
        csr_write = 1'b1;
        csr_addr  = address;
        csr_wdata = new_value;
        csr_req   = 1'b1;
        acknowledged = 1'b0;
        for (int waited = 0; waited < CSR_TIMEOUT && !acknowledged; waited++) begin
          @(negedge reg_clk);
          acknowledged = csr_ack === 1'b1;
        end
        ack_at  = reg_edge_clk.size();
        csr_req = 1'b0;
        @(negedge reg_clk);
      end
    join
    master_holds = 1'b0;
    ilk_check    = 1'b1;

    executed = edge_index != 1 || kind == REG_RESET;
    csr_read_register(address, value);
    if (!acknowledged)
      fail($sformatf("write raised at reg_clk edge %0d of %s not acknowledged", edge_index, reset_name(kind)));
    else if (edge_index == 1 && ack_at != HELD_ACK_EDGE)
      fail($sformatf("write first sampled at the edge before A1 of %s acknowledged at reg_clk edge %0d, expected B1",
                     reset_name(kind), ack_at));
    else if (edge_index != 1 && (ack_at < RESET_TAKE_EDGE + 3 || ack_at > RESET_TAKE_EDGE + 6))
      fail($sformatf("write first sampled at A1 of %s acknowledged at reg_clk edge %0d, expected B1 + 5 to B1 + 8",
                     reset_name(kind), ack_at));
    if (value !== (executed ? new_value : old_value))
      fail($sformatf("write first sampled at reg_clk edge %0d of %s left %h, expected %h", edge_index,
                     reset_name(kind), value, executed ? new_value : old_value));
    model.write_register(address, value);
  endtask

  // A table write met by a reset. The read-back is the first access after
  // the held acknowledge, and a later write to the entry stays.
  int unsigned met_entry = 0;

  task automatic table_met_by_reset(int kind, bit by_clk, int offset, output bit ended);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] mask;
    int          outcome;
    bit          held;

    address   = table_address(7, 512 + met_entry);
    new_value = entry_word(met_entry, 1 + met_entry % 200, 255 - met_entry % 256);
    met_entry++;
    model.read_register(address, old_value, mask);
    write_met_by_reset(kind, address, new_value, by_clk, offset, outcome, held, ended);

    csr_read_register(address, value);
    if ((outcome == EXECUTED && value !== new_value) || (outcome == NOT_EXECUTED && value !== old_value)
        || (outcome == OLD_OR_NEW && value !== new_value && value !== old_value))
      fail($sformatf("table write met by %s at %s: entry %h, old %h, new %h, outcome %0d",
                     reset_name(kind), met_point(by_clk, offset), value, old_value, new_value, outcome));
    model.write_register(address, value);
    csr_write_register(address, ~new_value);
    wait_edges(10);
    csr_check(address, "a write after one that a reset met");
    if (value === new_value)
      $display("table write, %s at %s: %s, entry new", reset_name(kind), met_point(by_clk, offset),
               met_acknowledge(held));
    else
      $display("table write, %s at %s: %s, entry old", reset_name(kind), met_point(by_clk, offset),
               met_acknowledge(held));
  endtask

  // A table write that waits behind a reload of its SRAM, met by reg_rst_n
  // with the master holding it: the clk side sees the level fall at Y before
  // the grant and drops it, and the port acknowledges it once at B1
  task automatic waiting_write_met_by_reg_reset(int unsigned pattern, int unsigned entry, int offset);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    int          outcome;
    bit          held;
    bit          ended;
    address   = table_address(pattern, entry);
    new_value = entry_word(entry, 2, 200);
    model.read_register(address, old_value, mask);
    write_met_by_reset(REG_RESET, address, new_value, 1'b0, offset, outcome, held, ended);
    if (!held)
      fail($sformatf("write behind a reload not held through reg_rst_n at reg_clk edge %0d", offset));
    csr_check(address, $sformatf("write behind a reload dropped by reg_rst_n at reg_clk edge %0d", offset));
  endtask

  // A CMD write with BIST_START and ILK_CLEAR, quoting the count with the
  // flag set, met by a reset. A new interlock follows the release ahead of
  // B1, where the port would take the request again if it passed it twice.
  // The start runs at most once, and the stale clear leaves the new
  // interlock latched. A run under reg_rst_n alone is abandoned by rst_n
  // unless finish is set.
  task automatic command_met_by_reset(int kind, bit bist_start, bit by_clk, int offset, bit finish,
                                      output bit ended);
    longint      sample_edge;
    int          outcome;
    bit          held;
    bit          running;
    bit          finished;

    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "before a clear met by a reset");
    fork
      write_met_by_reset(kind, ADDR_CMD, clear_word(bist_start), by_clk, offset, outcome, held, ended);
      begin
        @(reset_released);
        wait_edges(8);
        pulse_interlock(1, sample_edge);
      end
    join

    // a run only under reg_rst_n alone, with no second start refused. ilk_out
    // is compared in every cycle, so a late clear of the new interlock shows
    // there.
    running = bist_start && kind == REG_RESET;
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, $sformatf("after a clear met by %s and a new interlock", reset_name(kind)));
    if (last_status[STATUS_BIST_BUSY] !== running || last_status[STATUS_BIST_REFUSED] !== 1'b0
        || last_status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS %h after a CMD write met by %s at %s, expected BIST_BUSY %b alone",
                     last_status, reset_name(kind), met_point(by_clk, offset), running));
    if (running && finish) begin
      wait_status(STATUS_BIST_BUSY, 1'b0, 4000, finished);
      model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
      csr_check(ADDR_STATUS, "STATUS after the one run of a start met by reg_rst_n");
    end
    else if (running) begin
      pulse_clk_reset(RESET_NS);
      ilk_check = 1'b1;
      check_status_zero("after a BIST run abandoned by rst_n");
    end
    $display("CMD %0d, %s at %s: %s, %0d BIST runs, the later interlock stays latched",
             bist_start ? 3 : 2, reset_name(kind), met_point(by_clk, offset), met_acknowledge(held),
             running ? 1 : 0);
  endtask

  // Every reg_clk cycle of each transfer, from the request to the
  // acknowledge falling and one beyond, and for rst_n every clk edge from S
  // to W + 1. The reads come first, while the flag is 0 and the interlock
  // fields stand still. The last command case under reg_rst_n alone lets
  // its BIST run finish.
  task automatic sweep_transfers(int kind);
    bit ended;
    bit table_ended;
    bit status_ended;
    table_ended  = 1'b0;
    status_ended = 1'b0;
    for (int k = 0; k < SWEEP_LIMIT && !(table_ended && status_ended); k++) begin
      read_met_by_reset(kind, table_address(7, 3), 1'b0, k, ended);
      table_ended |= ended;
      read_met_by_reset(kind, ADDR_STATUS, 1'b0, k, ended);
      status_ended |= ended;
    end
    for (int edge_index = 1; edge_index <= 2; edge_index++)
      write_raised_in_reset(kind, edge_index);
    ended = 1'b0;
    for (int k = 0; k < SWEEP_LIMIT && !ended; k++)
      table_met_by_reset(kind, 1'b0, k, ended);
    ended = 1'b0;
    for (int k = 0; k < SWEEP_LIMIT && !ended; k++)
      command_met_by_reset(kind, 1'b1, 1'b0, k, 1'b0, ended);
    if (kind == REG_RESET)
      command_met_by_reset(kind, 1'b1, 1'b0, 0, 1'b1, ended);
    else begin
      for (int e = SEEN_EDGE; e <= TABLE_EXECUTE + 1; e++)
        table_met_by_reset(kind, 1'b1, e, ended);
      for (int e = SEEN_EDGE; e <= REGISTER_EXECUTE + 1; e++)
        command_met_by_reset(kind, 1'b1, 1'b1, e, 1'b0, ended);
    end
  endtask

  // A table write waits behind the reload of a triggered start, and
  // reg_rst_n meets it near the reload's end. The trigger moves in clk
  // steps against reg_clk, so Y, the edge at which the clk side acts on the
  // level's fall, moves across the grant K one clk edge at a time. K is
  // after the reload's last read, which comes 2 to 4 edges before the
  // strobe F, and at F at the latest. The write is dropped when Y is F - 3
  // or earlier and executed when Y is after F, the outcome changes once in
  // between, and the write is held and acknowledged once at B1 throughout.
  localparam int GRANT_PATTERN = 2;
  localparam int GRANT_STEPS   = 10;
  localparam int GRANT_OFFSET  = 30;
  localparam int GRANT_DELAY   = 6;
  localparam int GRANT_FIRST   = -4;
  localparam int GRANT_LAST    = 2;

  task automatic grant_met_by_reg_reset(int step, output int fall_offset, output bit executed);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] mask;
    int          outcome;
    int          waited;
    int unsigned strobes;
    bit          held;
    bit          ended;
    longint      fall_edge;

    address   = table_address(GRANT_PATTERN, 400 + step);
    new_value = entry_word(step + 1, 0, 64 + step);
    model.read_register(address, old_value, mask);
    write_ctrl(1'b1, 0, 0);
    strobes = strobe_edges.size();

    // A reg_clk period is 7.5 clk periods, so its rising edges fall in
    // either half of a clk period by turns. Starting in the first half
    // every time keeps Y a fixed number of clk edges from the start, and
    // the trigger alone moves.
    do
      @(posedge reg_clk);
    while ($realtime - clk_rise_time >= clk_half_ns);
    fork
      begin
        wait_edges(GRANT_DELAY + step);
        pulse_trigger();
      end
      write_met_by_reset(REG_RESET, address, new_value, 1'b0, GRANT_OFFSET, outcome, held, ended);
      begin
        @(reset_asserted);
        repeat (2) @(posedge reg_clk);
        fall_edge = edge_count + 3;
      end
    join
    waited = 0;
    while (strobe_edges.size() == strobes && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    fall_offset = 0;
    executed    = 1'b0;
    if (strobe_edges.size() == strobes) begin
      fail($sformatf("no fire strobe after the trigger of grant step %0d", step));
      return;
    end
    fall_offset = int'(fall_edge - strobe_edges[strobes]);
    if (!held)
      fail($sformatf("write behind a reload, Y at F%s: not held through reg_rst_n", signed_offset(fall_offset)));

    csr_read_register(address, value);
    executed = value === new_value;
    if (value !== new_value && value !== old_value)
      fail($sformatf("write behind a reload, Y at F%s: entry %h, old %h, new %h", signed_offset(fall_offset),
                     value, old_value, new_value));
    else if (executed && fall_offset <= -3)
      fail($sformatf("write behind a reload executed although Y at F%s comes before its grant",
                     signed_offset(fall_offset)));
    else if (!executed && fall_offset >= 1)
      fail($sformatf("write behind a reload dropped although Y at F%s comes after its grant",
                     signed_offset(fall_offset)));
    model.write_register(address, value);
    $display("table write behind a reload, reg_rst_n with Y at F%s: %s", signed_offset(fall_offset),
             executed ? "executed" : "dropped");
    write_ctrl(1'b0, 0, 0);
  endtask

  // Y from before the earliest grant to after the latest, every clk step
  // seen, with one change from dropped to executed. The entry repeats, so
  // no reload follows the strobe and the next start need not wait for one.
  task automatic grant_sweep();
    bit seen [int];
    bit outcome [int];
    int fall_offset;
    bit executed;
    write_schedule(0, GRANT_PATTERN, 1'b0, 1, 1, 255, 2000);
    for (int step = 0; step < GRANT_STEPS; step++) begin
      grant_met_by_reg_reset(step, fall_offset, executed);
      if (seen.exists(fall_offset) && outcome[fall_offset] != executed)
        fail($sformatf("write behind a reload with Y at F%s both dropped and executed", signed_offset(fall_offset)));
      seen[fall_offset]    = 1'b1;
      outcome[fall_offset] = executed;
    end
    for (int offset = GRANT_FIRST; offset <= GRANT_LAST; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("grant sweep never placed Y at F%s", signed_offset(offset)));
      else if (seen.exists(offset - 1) && outcome[offset - 1] && !outcome[offset])
        fail($sformatf("write behind a reload executed with Y at F%s but dropped at F%s",
                       signed_offset(offset - 1), signed_offset(offset)));
    end
    wait_stopped();
  endtask

  // --------------------------------------------------------------------------
  // reset_reg
  // --------------------------------------------------------------------------

  task automatic test_reset_reg();
    int          reg_cycles;
    int          ack_edges;
    bit          finished;
    longint      sample_edge;

    run_bist(0);
    write_entry(3, 16, entry_word(16, 0, 16));
    measure_transfer(reg_cycles, ack_edges);

    // idle port, every cycle of a transfer, with a master that its own
    // reset takes back
    for (int k = 0; k <= reg_cycles + 1; k++)
      reg_reset_during_write(3, 32 + k, entry_word(k, 0, 128 + k), k, 1'b0, 1'b0, table_address(3, 16));

    // behind a reload: the write waits, so the reset drops it
    for (int e = 0; e < 8; e++)
      write_entry(4, 64 * e + 7, entry_word(e, 3, 255));
    write_schedule(0, 4, 1'b0, 2, 3, 0, 400);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    for (int k = 0; k < 6; k++) begin
      wait_strobes(1, 2000);
      reg_reset_during_write(4, 200 + k, entry_word(k, 0, 1), k, 1'b0, 1'b1, ADDR_CTRL);
    end

    // and with a master that holds it through the reset, and a read that
    // waits there, which is taken again after the reset
    for (int k = 0; k < 3; k++) begin
      wait_strobes(1, 2000);
      waiting_write_met_by_reg_reset(4, 210 + k, k);
    end
    wait_strobes(1, 2000);
    read_met_by_reset(REG_RESET, table_address(4, 7), 1'b0, 1, finished);
    stop_schedule(0, 0);
    wait_stopped();

    // the grant against the clk side's view of the fall, in clk steps
    grant_sweep();

    // behind BIST: the write must not land after the run
    for (int k = 1; k <= 3; k += 2) begin
      csr_write_register(ADDR_CMD, 32'h1);
      reg_reset_during_write(5, 100 + k, entry_word(k, 9, 9), k, 1'b0, 1'b0, ADDR_CTRL);
      wait_status(STATUS_BIST_DONE, 1'b1, 4000, finished);
      wait_status(STATUS_BIST_BUSY, 1'b0, 400, finished);
      model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
      csr_check(table_address(5, 100 + k), "write abandoned behind BIST");
    end

    // reg_rst_n on a held acknowledge while BIST runs, and on a read and a
    // write that the master holds on through the reset
    csr_write_register(ADDR_CMD, 32'h1);
    held_acknowledge_reset(1'b0, ADDR_CTRL, 5, 301, entry_word(301, 7, 9), 1'b1);
    held_acknowledge_reset(1'b0, table_address(5, 301), 5, 302, entry_word(302, 8, 10), 1'b0);
    held_acknowledge_reset(1'b0, table_address(5, 302), 5, 303, entry_word(303, 8, 11), 1'b0, 1'b1);
    held_acknowledge_reset(1'b0, table_address(5, 304), 5, 305, entry_word(305, 8, 12), 1'b0, 1'b1, 1'b1);

    // latched interlock. Repeats restart the bursts as they end, so that
    // element 5 with delay 0 drives in every cycle.
    for (int t = 0; t < TILES; t++)
      write_entry(6, t * CHANNELS + 5, entry_word(t, 255, 255));
    write_schedule(0, 6, 1'b0, 20, 100, 255, 4000);
    write_ctrl(1'b1, 0, 0);
    ilk_check = 1'b1;
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(20);
    latch_and_clear("under reg_rst_n tests");

    // reg_rst_n alone leaves the flag and the count
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    pulse_reg_reset(RESET_NS);
    check_interlock_bits(1'b1, 1'b0, "after reg_rst_n");
    clear_and_resume(1'b0, "after reg_rst_n");
    wait_strobe_clear(200);
    stop_schedule(0, 0);
    wait_stopped();

    // every phase of a held transfer
    sweep_transfers(REG_RESET);
  endtask

  // --------------------------------------------------------------------------
  // reset_clk
  // --------------------------------------------------------------------------

  // A read held through rst_n asserted a number of clk edges after its
  // request. Its acknowledge carries the entry, also when it rose before A1,
  // and a read still held at A1 is taken again after the reset.
  task automatic clk_reset_during_read(int unsigned entry, int offset);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          acknowledged;
    fork
      csr_transfer(1'b0, table_address(3, entry), '0, rdata, acknowledged);
      begin
        @(posedge csr_req);
        repeat (offset) @(posedge clk);
        #0.1;
        pulse_clk_reset(RESET_NS);
      end
    join
    ilk_check = 1'b1;
    if (!acknowledged) begin
      fail($sformatf("read of entry %0d with rst_n at edge %0d not acknowledged", entry, offset));
      return;
    end
    model.read_register(table_address(3, entry), expected, mask);
    if (rdata !== expected)
      fail($sformatf("read of entry %0d with rst_n at edge %0d returned %h, expected %h",
                     entry, offset, rdata, expected));
    if (ack_after_reset && ack_reg_edges > 0 && ack_reg_edges < RESET_TAKE_EDGE + 3)
      fail($sformatf("read of entry %0d with rst_n at edge %0d acknowledged at reg_clk edge %0d after it",
                     entry, offset, ack_reg_edges));
  endtask

  // Channels 32 and 45 of tile t wait 27 + t cycles. With rst_n asserted
  // 30 edges after the second strobe, the delay count of one tile stands
  // at 1 in the first cycle of its cluster's reset, which leaves the zero
  // flag set in IDLE. That flag must not start a pulse at the next strobe.
  localparam int WAITING_CHANNELS [2] = '{32, 45};
  localparam int WAITING_DELAY        = 27;

  task automatic test_reset_clk();
    int     reg_cycles;
    int     ack_edges;
    int     strobes;
    longint sample_edge;
    longint released_edge;
    longint raised_edge;

    run_bist(0);
    for (int e = 0; e < 26; e++)
      write_entry(3, e, entry_word(1000 + e, 0, e) ^ 32'h5500_0000);
    for (int e = 0; e < 16; e++)
      write_entry(2, 40 * e + e % 4, entry_word(e % 12, 1 + e % 5, 255));
    for (int t = 0; t < TILES; t++)
      foreach (WAITING_CHANNELS[c])
        write_entry(2, t * CHANNELS + WAITING_CHANNELS[c], entry_word(WAITING_DELAY + t, 3, 255));
    rx_mode  = 1;
    rx_check = 1'b1;

    // rst_n in the middle of a burst, with channels still waiting
    write_schedule(0, 2, 1'b1, 20, 5, 3, 300);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(2, 4000);
    wait_edges(30);
    fork
      pulse_clk_reset(RESET_NS);
      begin
        @(clk_reset_released);
        first_access(table_address(3, 5), "first access after rst_n");
      end
    join
    csr_check(ADDR_CTRL, "CTRL after rst_n");
    check_counters("after rst_n");
    check_status_zero("after rst_n");

    // firing again after the reset
    write_schedule(0, 2, 1'b1, 20, 5, 1, 300);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(3, 4000);
    stop_schedule(0, 0);

    // rst_n in clk steps across the reg_clk cycles around an acknowledge
    measure_transfer(reg_cycles, ack_edges);
    for (int k = -12; k <= 12; k++)
      clk_reset_during_read(k + 12, ack_edges + k);

    // rst_n on a held acknowledge, then a write behind a BIST run
    held_acknowledge_reset(1'b1, table_address(3, 7), 3, 60, entry_word(60, 5, 6), 1'b0);
    held_acknowledge_reset(1'b1, ADDR_CTRL, 3, 61, entry_word(61, 5, 6), 1'b0);
    held_acknowledge_reset(1'b1, table_address(3, 8), 3, 63, entry_word(63, 5, 7), 1'b0, 1'b1);
    held_acknowledge_reset(1'b1, table_address(3, 64), 3, 65, entry_word(65, 5, 8), 1'b0, 1'b1, 1'b1);
    csr_write_register(ADDR_CMD, 32'h1);
    write_entry(3, 62, entry_word(62, 4, 3));
    model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
    model.write_register(table_address(3, 62), entry_word(62, 4, 3));
    csr_check(ADDR_STATUS, "STATUS after a write behind BIST");
    csr_check(table_address(3, 62), "write behind BIST after rst_n");
    rx_mode = 0;

    // rst_n in a burst held off by the flag clears the flag, not the count
    ilk_check = 1'b1;
    latch_and_clear("before rst_n tests");
    for (int t = 0; t < TILES; t++)
      write_entry(3, t * CHANNELS + 9, entry_word(t, 255, 255));
    write_schedule(0, 3, 1'b1, 40, 20, 0, 2000);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(40);
    pulse_interlock(1, sample_edge);
    wait_edges(40);
    pulse_clk_reset(RESET_NS);
    check_status_zero("after rst_n with the flag set");
    csr_check(ADDR_CTRL, "CTRL after rst_n with the flag set");

    // a pulse that only edges E2 to R + 1 sample is neither latched nor
    // counted
    fork
      pulse_clk_reset(RESET_NS);
      begin
        wait_edges(6);
        pulse_interlock(3, sample_edge);
      end
    join
    ilk_check = 1'b1;
    check_interlock_bits(1'b0, 1'b0, "after a pulse inside rst_n");

    // ilk_in held high through rst_n sets the flag again from R + 3 and
    // counts once more
    @(negedge clk);
    ilk_in  = 1'b1;
    strobes = strobe_edges.size();
    fork
      pulse_clk_reset(RESET_NS);
      begin
        @(clk_reset_released);
        released_edge = edge_count;
        while (ilk_out !== 1'b1 && edge_count < released_edge + 12)
          @(negedge clk);
        raised_edge = edge_count;
      end
    join
    if (raised_edge < released_edge + 5 || raised_edge > released_edge + 6)
      fail($sformatf("ilk_out high after edge %0d, %0d edges after rst_n was released, expected R + 3",
                     raised_edge, raised_edge - released_edge));
    ilk_check = 1'b1;
    check_interlock_bits(1'b1, 1'b1, "after rst_n with ilk_in high");
    ilk_in = 1'b0;
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "after ilk_in fell");
    if (strobe_edges.size() != strobes)
      fail("fire strobe after rst_n with ilk_in high");
    latch_and_clear("after rst_n with ilk_in high");

    allowance_lowered_at_swap();

    // every phase of a held transfer
    sweep_transfers(CLK_RESET);
  endtask

  // Channels 4 to 7 of every tile drive through a 400-cycle burst at
  // allowance 255, and the next strobe, about 20 cycles after its end,
  // swaps in allowance 1. The active entry loads at the edge that ends the
  // fire cycle, so the cut compares with the old limit in that cycle and
  // the channels, at delay 0, drive for one cycle before it. The cut never
  // leaks away at rate 15, so rst_n ends the step.
  localparam int SWAP_FIRST_CHANNEL = 4;
  localparam int SWAP_CHANNELS      = 4;

  task automatic allowance_lowered_at_swap();
    int unsigned element;
    begin_load();
    for (int t = 0; t < TILES; t++)
      for (int c = 0; c < SWAP_CHANNELS; c++) begin
        element = t * CHANNELS + SWAP_FIRST_CHANNEL + c;
        write_entry(4, element, entry_word(0, 20, 255));
        write_entry(5, element, entry_word(0, 20, 1));
      end
    end_load();
    write_schedule(0, 4, 1'b0, 10, 20, 0, 420);
    write_schedule(1, 5, 1'b0, 10, 20, 0, 420);
    write_ctrl(1'b1, 1, 15);
    ilk_check = 1'b1;
    pulse_trigger();
    wait_strobes(2, 4000);
    write_ctrl(1'b0, 1, 15);
    wait_edges(40);
    for (int t = 0; t < TILES; t++)
      for (int c = 0; c < SWAP_CHANNELS; c++) begin
        element = t * CHANNELS + SWAP_FIRST_CHANNEL + c;
        if (!model.transmit.cut[element])
          fail($sformatf("element %0d not cut by the lowered allowance at the swap", element));
      end
    pulse_clk_reset(RESET_NS);
    check_status_zero("after the lowered allowance");
  endtask

  // --------------------------------------------------------------------------
  // reset_both
  // --------------------------------------------------------------------------

  task automatic test_reset_both();
    int unsigned seed;
    int          reg_cycles;
    int          ack_edges;
    int unsigned element;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // random start: tables, a running schedule, receive traffic
    run_bist(0);
    for (int k = 0; k < 24; k++) begin
      element = $urandom_range(0, ELEMENTS - 1);
      write_entry(k % 2, element, entry_word($urandom_range(0, 40), $urandom_range(0, 9), $urandom_range(0, 255)));
    end
    for (int e = 0; e < 4; e++)
      write_entry(6, e, $urandom());
    write_schedule(0, 0, 1'b1, $urandom_range(1, 12), $urandom_range(1, 6), $urandom_range(0, 3), 300);
    write_schedule(1, 1, 1'b0, $urandom_range(1, 12), $urandom_range(1, 6), $urandom_range(0, 3), 300);
    write_ctrl(1'b1, 1, 0);
    rx_mode  = 1;
    rx_check = 1'b1;
    pulse_trigger();
    wait_edges($urandom_range(300, 1200));

    // both resets together
    fork
      pulse_both_resets(RESET_NS);
      begin
        @(both_resets_released);
        first_access(table_address(6, 3), "first access after both resets");
      end
    join
    csr_check(ADDR_CTRL, "CTRL after both resets");
    check_counters("after both resets");
    check_status_zero("after both resets");

    // both resets across every cycle of a write, with a master that its
    // own reset takes back
    measure_transfer(reg_cycles, ack_edges);
    for (int k = 0; k <= reg_cycles + 1; k++) begin
      reg_reset_during_write(6, 100 + k, $urandom(), k, 1'b1, 1'b0, table_address(6, k % 4));
    end

    // a firing after the resets
    write_schedule(0, 0, 1'b1, 4, 3, 1, 300);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(2, 4000);
    stop_schedule(0, 0);
    wait_stopped();
    rx_mode = 0;

    // every phase of a held transfer
    ilk_check = 1'b1;
    sweep_transfers(BOTH_RESETS);
  endtask

  // --------------------------------------------------------------------------
  // bist
  // --------------------------------------------------------------------------

  task automatic test_bist();
    logic [31:0] status;
    bit          reached;
    int          strobes;
    longint      sample_edge;
    longint      execute_edge;
    bit          acknowledged;

    // no fault
    run_bist(0);
    check_bist_results();

    // one stuck-at 1
    fault_macros[0] = 3;
    fault_words[0]  = 77;
    fault_bits[0]   = 45;
    fault_values[0] = 1'b1;
    run_bist(1);
    check_bist_results();
    set_faults(0);
    model.forget_word(3, 77);

    // stuck-at 0 and stuck-at 1 in two macros
    fault_macros[0] = 1;
    fault_words[0]  = 200;
    fault_bits[0]   = 127;
    fault_values[0] = 1'b0;
    fault_macros[1] = 6;
    fault_words[1]  = 3;
    fault_bits[1]   = 0;
    fault_values[1] = 1'b1;
    run_bist(2);
    check_bist_results();
    set_faults(0);
    model.forget_word(1, 200);
    model.forget_word(6, 3);

    // refused during a reload, a burst and between firings
    for (int k = 0; k < 16; k++)
      write_entry(0, 64 * k + k % 4, entry_word(k, 1 + k % 4, 255));
    write_schedule(0, 0, 1'b1, 20, 4, 1, 600);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    csr_write_register(ADDR_CMD, 32'h1);
    model.bist_refuse();
    csr_check(ADDR_STATUS, "STATUS after a start during the reload");
    wait_strobes(1, 4000);
    wait_edges(8);
    csr_write_register(ADDR_CMD, 32'h1);
    csr_check(ADDR_STATUS, "STATUS after a start during a burst");
    while (edge_count < strobe_edges[$] + 300)
      @(negedge clk);
    csr_write_register(ADDR_CMD, 32'h1);
    csr_check(ADDR_STATUS, "STATUS after a start between firings");
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b0)
      fail("BIST running after a refused start");
    wait_strobes(2, 4000);
    stop_schedule(0, 0);
    wait_stopped();

    // CMD 0x3 during a firing: the start is refused and the clear acts
    ilk_check = 1'b1;
    write_schedule(0, 0, 1'b0, 100, 4, 0, 1200);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(30);
    pulse_interlock(1, sample_edge);
    wait_edges(20);
    clear_and_resume(1'b1, "with BIST_START refused");
    model.bist_refuse();
    csr_check(ADDR_STATUS, "STATUS after CMD 0x3 during a firing");
    csr_check(ADDR_CMD, "CMD after CMD 0x3");
    wait_strobe_clear(200);
    stop_schedule(0, 0);
    wait_stopped();

    // accepted while stopped; the finished run disarms. The flag, set
    // before it, is neither read nor changed by the run.
    write_ctrl(1'b1, 0, 0);
    pulse_interlock(1, sample_edge);
    run_bist(0);
    check_bist_results();
    csr_check(ADDR_CTRL, "CTRL after BIST");
    strobes = strobe_edges.size();
    pulse_trigger();
    wait_edges(2 * RELOAD_WORDS + 100);
    if (strobe_edges.size() != strobes)
      fail("trig_in fired after BIST");
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after BIST");

    // CMD 0x3 while idle: the start is accepted and the clear acts
    check_interlock_bits(1'b1, 1'b0, "after a BIST run");
    command_write(clear_word(1'b1), acknowledged, execute_edge);
    csr_read_register(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_ILK_LATCHED] !== 1'b0)
      fail($sformatf("STATUS %h after CMD 0x3 while idle, expected BIST_BUSY and no flag", status));
    wait_status(STATUS_BIST_BUSY, 1'b0, 4000, reached);
    model.bist_complete(0, fault_macros, fault_words, fault_bits, fault_values);
    check_bist_results();
  endtask

  // --------------------------------------------------------------------------
  // clear_crossing
  // --------------------------------------------------------------------------

  // Element 5 of every tile drives in every cycle of pattern 6, because the
  // repeats restart the bursts as they end
  task automatic start_steady_drive();
    for (int t = 0; t < TILES; t++)
      write_entry(6, t * CHANNELS + 5, entry_word(t, 255, 255));
    write_schedule(0, 6, 1'b0, 20, 100, 255, 4000);
    write_ctrl(1'b1, 0, 0);
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(20);
  endtask

  // No reset. The master reads the flag set and the count, and clears
  // quoting it, while an ilk_in pulse of 3 cycles arrives after the read:
  // before Q0, or first sampled at a clk edge from the first one after Q0
  // to W + 1. A pulse first sampled up to W keeps the cut and ilk_out
  // without a gap and leaves the flag set, one at W + 1 opens both for one
  // cycle.
  localparam int PULSE_CYCLES = 3;

  task automatic test_clear_crossing();
    longint sample_edge;
    longint execute_edge;
    longint first_low;
    longint first_live;
    int     ilk_low;
    int     live;
    bit     acknowledged;

    run_bist(0);
    ilk_check = 1'b1;
    start_steady_drive();

    // a pulse between the STATUS read and the request
    pulse_interlock(1, sample_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, "before a clear with a pulse ahead of its request");
    pulse_interlock(PULSE_CYCLES, sample_edge);
    fork
      command_write(clear_word(1'b0), acknowledged, execute_edge);
      begin
        @(request_taken);
        watch_outputs(taken_edge, taken_edge + REGISTER_EXECUTE + 12, ilk_low, first_low, live, first_live);
      end
    join
    if (ilk_low != 0 || live != 0)
      fail($sformatf("clear after a pulse ahead of its request: ilk_out low %0d and drives live %0d cycles",
                     ilk_low, live));
    check_interlock_bits(1'b1, 1'b0, "after a clear that a pulse ahead of its request made stale");
    clear_and_resume(1'b0, "after a pulse ahead of the request");

    // pulses first sampled from the first clk edge after Q0 to W + 1
    for (int arrival = -REGISTER_EXECUTE; arrival <= 1; arrival++) begin
      pulse_interlock(1, sample_edge);
      wait_edges(8);
      check_interlock_bits(1'b1, 1'b0, $sformatf("before a clear met by a pulse at W%0d", arrival));
      clear_racing(arrival, arrival + PULSE_CYCLES, execute_edge, ilk_low, first_low, live, first_live);
      if (arrival <= 0 && (ilk_low != 0 || live != 0))
        fail($sformatf("pulse first sampled at W%0d: ilk_out low %0d and drives live %0d cycles",
                       arrival, ilk_low, live));
      if (arrival == 1 && (ilk_low != 1 || first_low != execute_edge + 1 || live != 1
                           || first_live != execute_edge + CLEAR_TO_DRIVE))
        fail($sformatf("pulse first sampled at W + 1: ilk_out low %0d cycles from %0d, drives live %0d from %0d, W %0d",
                       ilk_low, first_low, live, first_live, execute_edge));
      check_interlock_bits(1'b1, 1'b0, $sformatf("after a clear met by a pulse at W%0d", arrival));
      $display("clear with a %0d-cycle pulse first sampled at W%s: flag set after, ilk_out low %0d and drives live %0d cycles",
               PULSE_CYCLES, signed_offset(arrival), ilk_low, live);
      clear_and_resume(1'b0, $sformatf("after a pulse at W%0d", arrival));
    end
    wait_strobe_clear(200);
    stop_schedule(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // clear_reset
  // --------------------------------------------------------------------------

  // rst_n asserted after the grant of a clear, in clk steps to W + 2 and in
  // reg_clk steps up to the acknowledge, with the master holding the
  // request. A new interlock after the release stays latched through the
  // held acknowledge and after it, and the count goes on from its value
  // before the reset.
  task automatic test_clear_reset();
    bit ended;
    ilk_check = 1'b1;
    for (int e = SEEN_EDGE + 1; e <= REGISTER_EXECUTE + 2; e++)
      command_met_by_reset(CLK_RESET, 1'b0, 1'b1, e, 1'b0, ended);
    ended = 1'b0;
    for (int k = 1; k < SWEEP_LIMIT && !ended; k++)
      command_met_by_reset(CLK_RESET, 1'b0, 1'b0, k, 1'b0, ended);
    ended = 1'b0;
    for (int k = 1; k < SWEEP_LIMIT && !ended; k++)
      command_met_by_reset(BOTH_RESETS, 1'b0, 1'b0, k, 1'b0, ended);
  endtask

  // --------------------------------------------------------------------------
  // ilk_wrap
  // --------------------------------------------------------------------------

  localparam int          COUNT_WRAP = 65536;
  localparam logic [15:0] COUNT_TOP  = 16'hFFFF;

  // Interlocks of one sampling edge high and one low each
  task automatic pulse_interlocks(int count);
    @(negedge clk);
    repeat (count) begin
      ilk_in = 1'b1;
      @(negedge clk);
      ilk_in = 1'b0;
      @(negedge clk);
    end
    wait_edges(8);
  endtask

  function automatic logic [31:0] quoted_clear(logic [15:0] quote);
    logic [31:0] word;
    word                      = '0;
    word[CMD_ILK_QUOTE +: 16] = quote;
    word[CMD_ILK_CLEAR]       = 1'b1;
    return word;
  endfunction

  // The count is brought to 0xFFFF, read there, and taken once round, so
  // the next interlock shows the wrap and the last one brings back the
  // value of that read. +wrap_count=N expects N after the wrap instead of
  // 0, to see the check fail.
  task automatic test_ilk_wrap();
    int unsigned wrap_count;
    logic [15:0] old_quote;
    logic [15:0] stale_quote;
    bit          acknowledged;
    longint      execute_edge;

    wrap_count = 0;
    void'($value$plusargs("wrap_count=%d", wrap_count));
    ilk_check = 1'b1;

    // to 0xFFFF from the value at power-up
    check_interlock_bits(1'b0, 1'b0, "after power-on");
    pulse_interlocks(int'(COUNT_TOP - status_count));
    check_interlock_bits(status_count != COUNT_TOP, 1'b0, "at the top of the count");
    if (status_count !== COUNT_TOP) begin
      fail($sformatf("ILK_COUNT %h before the wrap, expected %h", status_count, COUNT_TOP));
      return;
    end
    old_quote = status_count;

    // the wrap
    pulse_interlocks(1);
    check_interlock_bits(1'b1, 1'b0, "after the wrap");
    if (status_count !== 16'(wrap_count))
      fail($sformatf("ILK_COUNT %h after the interlock that wraps it, expected %h", status_count, 16'(wrap_count)));
    stale_quote = status_count;
    $display("ILK_COUNT %h, one interlock later %h", old_quote, status_count);

    // once round, back to the value of the read before the wrap
    pulse_interlocks(COUNT_WRAP - 1);

    // a quote read 65,535 interlocks ago is stale, one read 65,536 ago is
    // taken as current
    command_write(quoted_clear(stale_quote), acknowledged, execute_edge);
    wait_edges(8);
    check_interlock_bits(1'b1, 1'b0, $sformatf("after a clear quoting %h, 65,535 interlocks old", stale_quote));
    if (status_count !== old_quote)
      fail($sformatf("ILK_COUNT %h after %0d interlocks, expected %h", status_count, COUNT_WRAP, old_quote));
    command_write(quoted_clear(old_quote), acknowledged, execute_edge);
    wait_edges(8);
    check_interlock_bits(1'b0, 1'b0, $sformatf("after a clear quoting %h, 65,536 interlocks old", old_quote));
    $display("clear quoting %h 65,535 interlocks late: no effect; quoting %h 65,536 late: flag cleared",
             stale_quote, old_quote);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  localparam int WORK_HALF     = 255;
  localparam int WORK_CYCLES   = 2;
  localparam int WORK_INTERVAL = 1100;
  localparam int WORK_FIRINGS  = 4;
  localparam int WORK_DELAY    = 3;
  localparam int TAIL_INTERVAL = 400;
  localparam int TAIL_PERIODS  = 513;

  // +workload_width=W sets W = H for every element. The cycle count is
  // scaled by 255 / W so that each burst keeps its 1,020 driven cycles,
  // because element 0 must still cross its allowance in the last firing.
  task automatic test_workload();
    int          width;
    int          burst_cycles;
    int          fire_latency;
    int          cut_latency;
    int          hot [];
    int          edge_elements [2*TILES];
    logic [31:0] words;
    logic [31:0] cycles;
    realtime     start_time;
    realtime     end_time;

    width = WORK_HALF;
    void'($value$plusargs("workload_width=%d", width));
    if (width < 1 || width > WORK_HALF || (WORK_CYCLES * WORK_HALF) % width != 0) begin
      fail($sformatf("workload width %0d must divide %0d and be at most %0d",
                     width, WORK_CYCLES * WORK_HALF, WORK_HALF));
      return;
    end
    burst_cycles = WORK_CYCLES * WORK_HALF / width;

    // every delay equal, so the first and last element of each tile start
    // together. Element 0 has an allowance that it passes in the last
    // firing: 3 * 2 * 255 * 2 = 3060 on-cycles stay under 12 * 256.
    begin_load();
    for (int e = 0; e < ELEMENTS; e++)
      write_entry(0, e, entry_word(WORK_DELAY, width, 255));
    write_entry(0, 0, entry_word(WORK_DELAY, width, 12));
    end_load();
    write_schedule(0, 0, 1'b1, burst_cycles, width, 0, WORK_INTERVAL);
    write_schedule(1, 0, 1'b1, burst_cycles, width, 0, WORK_INTERVAL);
    write_ctrl(1'b1, 1, 15);
    rx_mode  = 2;
    rx_check = 1'b1;
    ilk_check = 1'b1;
    start_time = $realtime;

    for (int t = 0; t < TILES; t++) begin
      edge_elements[2*t]     = t * CHANNELS;
      edge_elements[2*t + 1] = t * CHANNELS + CHANNELS - 1;
    end
    fork
      measure_fire_latency(edge_elements, WORK_DELAY, 4000, fire_latency);
      pulse_trigger();
    join
    wait_strobes(WORK_FIRINGS - 2, WORK_FIRINGS * WORK_INTERVAL);
    wait_strobes(1, 2 * WORK_INTERVAL);
    hot = '{0};
    measure_crossings(hot, WORK_INTERVAL, cut_latency);
    write_ctrl(1'b0, 1, 15);
    wait_edges(WORK_INTERVAL);
    rx_mode = 0;

    csr_read_register(ADDR_RELOAD_WORDS, words);
    csr_read_register(ADDR_RELOAD_CYCLES, cycles);
    check_counters("after the workload");
    if (fire_latency != FIRE_TO_LOAD)
      fail($sformatf("fire latency %0d at the first and last element of every tile, expected %0d",
                     fire_latency, FIRE_TO_LOAD));
    end_time = $realtime;

    // every channel's period counter, after the power window: imaging
    // bursts of 1 and 513 periods, each of which ends before the next
    // strobe, so a bit stuck at 1 or at 0 changes a burst. The one-period
    // burst has a half-period of 2, so that the count is also held for a
    // cycle in each half, which never happens at a half-period of 1.
    write_schedule(0, 0, 1'b0, 1, 2, 0, TAIL_INTERVAL);
    write_schedule(1, 0, 1'b0, TAIL_PERIODS, 1, 0, TAIL_INTERVAL + 2*TAIL_PERIODS);
    write_ctrl(1'b1, 1, 15);
    pulse_trigger();
    wait_strobes(2, 4 * TAIL_INTERVAL);
    write_ctrl(1'b0, 1, 15);
    wait_quiet(4 * TAIL_INTERVAL);
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after the period counter bursts");

    $display("FIGURE workload_start_ns %0.0f", start_time);
    $display("FIGURE workload_end_ns %0.0f", end_time);
    $display("FIGURE reload_words %0d", words);
    $display("FIGURE reload_cycles %0d", cycles);
    $display("FIGURE fire_latency %0d", fire_latency);
    $display("FIGURE cutoff_latency %0d", cut_latency);
  endtask

  // --------------------------------------------------------------------------
  // elements
  // --------------------------------------------------------------------------

  // Style 0 suits a half-period of 16 and style 1 one of 20. Most widths lie
  // between 8 and the half-period, and the allowances are small enough that
  // every element of style 0 crosses within its two firings.
  function automatic logic [31:0] element_value(int unsigned style, int unsigned element);
    int unsigned delay;
    int unsigned width;
    int unsigned allowance;
    if (style == 0) begin
      delay = (element * 29) % 101;
      if (element % 8 == 3) begin
        width     = 2 + (element / 8) % 7;
        allowance = 0;
      end
      else if (element % 16 == 6) begin
        width     = 16 + (element / 16) % 40;
        allowance = 4 + element % 4;
      end
      else begin
        width     = 9 + (element * 5) % 7;
        allowance = element % 3;
      end
    end
    else begin
      delay = 50 - (element * 17) % 51;
      if (element % 8 == 5) begin
        width     = 1 + (element / 8) % 8;
        allowance = 0;
      end
      else begin
        width     = 9 + (element * 3) % 11;
        allowance = element % 3;
      end
    end
    return entry_word(delay, width, allowance);
  endfunction

  localparam int ELEMENT_LEAK = 2;

  task automatic test_elements();
    int unsigned uncrossed;
    int unsigned first_uncrossed;
    int unsigned restarted;

    begin_load();
    for (int e = 0; e < ELEMENTS; e++) begin
      write_entry(0, e, element_value(0, e));
      write_entry(1, e, element_value(1, e));
    end
    end_load();

    // each burst ends before the next strobe
    write_schedule(0, 0, 1'b0, 40, 16, 1, 1400);
    write_schedule(1, 1, 1'b0, 10, 10, 0, 1400);
    write_ctrl(1'b1, 0, ELEMENT_LEAK);
    ilk_check = 1'b1;
    pulse_trigger();
    wait_strobes(1, 4000);

    // schedule and LAST written while entry 0 runs: its repeat and the gap
    // to entry 1 keep the latched fields, and the entry change follows LAST
    write_schedule(0, 0, 1'b0, 60, 12, 0, 1600);
    write_schedule(1, 1, 1'b0, 50, 20, 0, 2200);
    write_ctrl(1'b1, 1, ELEMENT_LEAK);
    if (strobe_edges.size() != 1)
      fail("schedule writes did not finish before the repeat");

    // repeat of entry 0, entry 1, entry 0 with its new fields
    wait_strobes(3, 6000);
    write_ctrl(1'b0, 1, ELEMENT_LEAK);
    wait_edges(100 + 2 * 12 * 60 + 40);
    if (strobe_edges.size() != 4)
      fail($sformatf("%0d fire strobes, expected 4", strobe_edges.size()));
    else if (strobe_edges[2] - strobe_edges[1] != 1400 || strobe_edges[3] - strobe_edges[2] != 2200)
      fail($sformatf("strobe spacing %0d and %0d, expected 1400 and 2200",
                     strobe_edges[2] - strobe_edges[1], strobe_edges[3] - strobe_edges[2]));
    if (model.sequencer.sent_log.size() != 4 || model.sequencer.sent_log[1] != 40
        || model.sequencer.sent_log[2] != 50 || model.sequencer.sent_log[3] != 60)
      fail("schedule writes did not take effect at the next latch");

    // every element crossed its allowance and was cut
    uncrossed = 0;
    for (int e = 0; e < ELEMENTS; e++)
      if (model.transmit.crossings[e] == 0) begin
        if (uncrossed == 0)
          first_uncrossed = e;
        uncrossed++;
      end
    if (uncrossed != 0)
      fail($sformatf("%0d elements never crossed their allowance, first %0d", uncrossed, first_uncrossed));
    $display("elements crossed %0d times in all", sum_crossings());
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after the element firings");
    csr_check(ADDR_CTRL, "CTRL after the element firings");
    wait_stopped();

    // restart: repeats 700 cycles apart while the 1,200-cycle bursts run
    write_schedule(0, 1, 1'b0, 30, 20, 2, 700);
    write_ctrl(1'b1, 0, ELEMENT_LEAK);
    pulse_trigger();
    wait_strobes(1, 4000);
    wait_edges(700 + FIRE_TO_LOAD - 1);
    restarted = 0;
    for (int e = 0; e < ELEMENTS; e++)
      if (model.transmit.drive[e] != 2'b00)
        restarted++;
    $display("restart with %0d elements driving at the swap", restarted);
    wait_strobes(2, 2000);
    write_ctrl(1'b0, 0, ELEMENT_LEAK);
    wait_edges(1300);
    csr_check(ADDR_FIRE_COUNT, "FIRE_COUNT after the restarts");
  endtask

  function automatic int unsigned sum_crossings();
    int unsigned total;
    total = 0;
    for (int e = 0; e < ELEMENTS; e++)
      total += model.transmit.crossings[e];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------

  initial begin
    real watchdog_ns;
    period_ns = 0.66667;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    clk_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    set_faults(0);

    watchdog_ns = 3.0e5;
    if ($test$plusargs("full_size"))
      watchdog_ns = 5.0e5;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns in %s", watchdog_ns, test_name));
        finish_run();
      end
    join_none

    power_on();
    case (test_name)
      "registers":   begin
                       test_registers();
                       test_rxbus();
                     end
      "reload_fire": begin
                       test_reload_fire();
                       test_restart(1'b1);
                     end
      "restart":     test_restart();
      "interleave":  begin
                       test_interleave();
                       test_longest(1'b1);
                     end
      "longest":     test_longest();
      "cutoff":      begin
                       test_cutoff();
                       test_interlock();
                     end
      "reset_reg":   test_reset_reg();
      "reset_clk":   test_reset_clk();
      "reset_both":  test_reset_both();
      "bist":        test_bist();
      "workload":    test_workload();
      "elements":    test_elements();
      "clear_crossing": test_clear_crossing();
      "clear_reset": test_clear_reset();
      "ilk_wrap":    test_ilk_wrap();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
