// ============================================================================
// trs_bist_netlist_tb.sv : memory BIST diagnosis on the gate netlist
// ============================================================================

`timescale 1ns/1ps

module trs_bist_netlist_tb;

  localparam int  CHANNELS      = 128;
  localparam int  MACROS        = 8;
  localparam int  WORDS         = 256;
  localparam int  BITS          = 128;
  localparam int  RESULT_WORDS  = 6;

  localparam real CLK_PERIOD_NS = 0.66667;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS  = 1.3;
  localparam real RESET_NS      = 40.0;
  localparam int  SETTLE_EDGES  = 20;
  localparam int  ACK_TIMEOUT   = 400;
  localparam int  BIST_POLLS    = 200;
  localparam real WATCHDOG_NS   = 60000.0;

  localparam logic [15:0] ADDR_CMD         = 16'h3001;
  localparam logic [15:0] ADDR_STATUS      = 16'h3002;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h3100;

  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 5;

  // STATUS[31:16] is the interlock count, which has no reset and stays
  // unknown from an unknown start, so only the bits below it are judged
  localparam logic [31:0] STATUS_MASK = 32'h0000_FFFF;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                   clk       = 1'b0;
  logic                   reg_clk   = 1'b0;
  logic                   rst_n     = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   csr_req   = 1'b0;
  logic                   csr_write = 1'b0;
  logic [15:0]            csr_addr  = '0;
  logic [31:0]            csr_wdata = '0;
  wire                    csr_ack;
  wire  [31:0]            csr_rdata;
  wire  [255:0]           rx_out_data;
  wire                    rx_out_valid;
  wire  [16*CHANNELS-1:0] drv_out;
  wire                    trig_out;
  wire                    ilk_out;
  wire  [71:0]            scan_out;

  // Scan flops sit in the chains of the layout netlist, so scan_en and
  // test_mode stay low for the whole run.
  trs_top dut (
    .rx_in_data   (256'd0),
    .rx_in_valid  (1'b0),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .drv_out      (drv_out),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .trig_in      (1'b0),
    .trig_out     (trig_out),
    .ilk_in       (1'b0),
    .ilk_out      (ilk_out),
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (72'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  typedef struct {
    int macro;
    int word;
    int data_bit;
    bit value;
  } fault_t;

  string       run_name;
  fault_t      injected [$];
  fault_t      told     [$];
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string fault_text(fault_t fault);
    return $sformatf("macro %0d word %0d bit %0d stuck-at-%0d", fault.macro, fault.word, fault.data_bit, fault.value);
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  function automatic fault_t make_fault(int macro, int word, int data_bit, bit value);
    fault_t fault;
    fault.macro    = macro;
    fault.word     = word;
    fault.data_bit = data_bit;
    fault.value    = value;
    return fault;
  endfunction

  function automatic bit select_run(string name);
    injected.delete();
    case (name)
      "fault_free":   ;
      "stuck_at_0":   injected.push_back(make_fault(2, 141, 77, 1'b0));
      "stuck_at_1":   injected.push_back(make_fault(5, 58, 19, 1'b1));
      "data_bit_0":   injected.push_back(make_fault(7, 0, 0, 1'b1));
      "data_bit_127": injected.push_back(make_fault(0, 255, 127, 1'b0));
      "middle_bit":   injected.push_back(make_fault(3, 77, 64, 1'b1));
      "two_macros": begin
        injected.push_back(make_fault(1, 200, 96, 1'b0));
        injected.push_back(make_fault(6, 3, 31, 1'b1));
      end
      "two_bits": begin
        injected.push_back(make_fault(4, 12, 94, 1'b0));
        injected.push_back(make_fault(4, 170, 33, 1'b1));
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // +told=MACRO:WORD:BIT:VALUE replaces the location that the bench expects
  // for the first fault, while the injected one stays where it is.
  function automatic void read_told();
    string  text;
    fault_t fault;
    told = injected;
    if ($value$plusargs("told=%s", text)) begin
      if ($sscanf(text, "%d:%d:%d:%d", fault.macro, fault.word, fault.data_bit, fault.value) != 4)
        fail($sformatf("unreadable +told=%s", text));
      else if (told.size() == 0)
        told.push_back(fault);
      else
        told[0] = fault;
    end
  endfunction

  task automatic inject_faults();
    trs_sram_fault_pkg::fault_count = injected.size();
    foreach (injected[f]) begin
      trs_sram_fault_pkg::fault_macro[f] = injected[f].macro;
      trs_sram_fault_pkg::fault_addr[f]  = injected[f].word;
      trs_sram_fault_pkg::fault_bit[f]   = injected[f].data_bit;
      trs_sram_fault_pkg::fault_value[f] = injected[f].value;
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  // March C- on a cell that always reads its stuck value: the first read of
  // the opposite value fails, so a stuck-at-1 first fails in element 2 and a
  // stuck-at-0 in element 3. Element order, not address order, decides.
  function automatic void expected_results(int macro, output logic [31:0] words [RESULT_WORDS]);
    logic [BITS-1:0] map;
    bit              found;
    int              first_word;
    bit              first_expect;
    int              read_values [6];
    bit              descending [6];
    int              word;
    read_values = '{-1, 0, 1, 0, 1, 0};
    descending  = '{0, 0, 0, 1, 1, 0};
    map   = '0;
    found = 1'b0;
    foreach (told[f])
      if (told[f].macro == macro)
        map[told[f].data_bit] = 1'b1;
    for (int element = 1; element < 6 && !found; element++)
      for (int step = 0; step < WORDS && !found; step++) begin
        word = descending[element] ? WORDS - 1 - step : step;
        foreach (told[f])
          if (!found && told[f].macro == macro && told[f].word == word && told[f].value != read_values[element]) begin
            found        = 1'b1;
            first_word   = word;
            first_expect = read_values[element];
          end
      end
    for (int j = 0; j < 4; j++)
      words[j] = map[32*j +: 32];
    words[4] = found ? {1'b1, 23'd0, 8'(first_word)} : 32'd0;
    words[5] = (found && first_expect) ? 32'hFFFF_FFFF : 32'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s at %h, csr_ack %b", write ? "write" : "read", address, csr_ack));
      csr_req = 1'b0;
      return;
    end
    rdata   = csr_rdata;
    csr_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack %b after the request fell at %h", csr_ack, address));
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, data);
    if (address == ADDR_STATUS)
      data &= STATUS_MASK;
    if ($isunknown(data))
      fail($sformatf("read of %h gives %h with X or Z", address, data));
  endtask

  task automatic csr_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_results(string when, bit after_run, output logic [BITS-1:0] maps [MACROS],
                               output logic [31:0] first [MACROS], output logic [31:0] expect_word [MACROS]);
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] data;
    logic [31:0] expected [RESULT_WORDS];

    expected_status = '0;
    if (after_run) begin
      expected_status[STATUS_BIST_DONE] = 1'b1;
      expected_status[STATUS_BIST_FAIL] = (told.size() != 0);
    end
    csr_read(ADDR_STATUS, status);
    if (status !== expected_status)
      fail($sformatf("STATUS %h %s, expected %h", status, when, expected_status));

    for (int m = 0; m < MACROS; m++) begin
      if (after_run)
        expected_results(m, expected);
      else
        expected = '{default: 32'd0};
      for (int j = 0; j < RESULT_WORDS; j++) begin
        csr_read(ADDR_BIST_RESULT + 16'(16*m + j), data);
        if (data !== expected[j])
          fail($sformatf("macro %0d result word %0d is %h %s, expected %h", m, j, data, when, expected[j]));
        if (j < 4)
          maps[m][32*j +: 32] = data;
        else if (j == 4)
          first[m] = data;
        else
          expect_word[m] = data;
      end
    end
  endtask

  function automatic string reported_text(logic [BITS-1:0] maps [MACROS], logic [31:0] first [MACROS],
                                          logic [31:0] expect_word [MACROS]);
    string text;
    string bits;
    text = "";
    for (int m = 0; m < MACROS; m++) begin
      if ($isunknown(maps[m]) || $isunknown(first[m]) || $isunknown(expect_word[m])) begin
        text = {text, $sformatf(" macro %0d unknown;", m)};
        continue;
      end
      if (maps[m] == '0 && !first[m][31])
        continue;
      bits = "";
      for (int b = 0; b < BITS; b++)
        if (maps[m][b])
          bits = {bits, (bits == "") ? "" : ",", $sformatf("%0d", b)};
      text = {text, $sformatf(" macro %0d bits %s first word %0d expected %0d;", m, bits, first[m][7:0],
                              expect_word[m][0])};
    end
    return (text == "") ? " none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic run_bist();
    logic [31:0]     status;
    logic [BITS-1:0] maps [MACROS];
    logic [31:0]     first [MACROS];
    logic [31:0]     expect_word [MACROS];
    bit              finished;
    string           injected_text;

    // reset from an unknown state
    #(RESET_NS);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(negedge clk);
    check_results("after reset", 1'b0, maps, first, expect_word);

    // start, then poll until the run has ended
    inject_faults();
    csr_write_word(ADDR_CMD, 32'h1);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h after the start, BIST not busy", status));
    finished = 1'b0;
    for (int poll = 0; poll < BIST_POLLS && !finished; poll++) begin
      csr_read(ADDR_STATUS, status);
      finished = (status[STATUS_BIST_BUSY] === 1'b0);
    end
    if (!finished)
      fail($sformatf("BIST still busy after %0d status reads", BIST_POLLS));

    check_results("after the run", 1'b1, maps, first, expect_word);

    injected_text = "";
    foreach (injected[f])
      injected_text = {injected_text, " ", fault_text(injected[f]), ";"};
    if (injected_text == "")
      injected_text = " none";
    $display("BIST injected:%s", injected_text);
    $display("BIST reported:%s", reported_text(maps, first, expect_word));
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "fault_free";
    if (!select_run(run_name)) begin
      $display("BIST RUN %s FAIL unknown run", run_name);
      $error("unknown run %s", run_name);
      $finish;
    end
    read_told();
    trs_sram_fault_pkg::fault_count = 0;

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
      end
      run_bist();
    join_any
    disable fork;

    if (errors == 0)
      $display("BIST RUN %s PASS at %0.0f ns", run_name, $realtime);
    else begin
      $display("BIST RUN %s FAIL with %0d errors", run_name, errors);
      $error("%0d errors in %s", errors, run_name);
    end
    $finish;
  end

endmodule
