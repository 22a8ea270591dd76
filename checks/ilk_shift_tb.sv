// ============================================================================
// ilk_shift_tb.sv : interlock count read after scan load and rst_n
// ============================================================================

`timescale 1ns/1ps

module ilk_shift_tb;

  import ilk_shift_pkg::*;

  localparam int  CHANNELS       = 128;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real CLK_PERIOD_NS  = 0.66667;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam real REG_PHASE_NS   = 1.3;
  localparam real RESET_NS       = 20.0;
  localparam int  ACK_TIMEOUT    = 40;

  localparam logic [15:0] ADDR_STATUS = 16'h3002;

  localparam int STATUS_ILK_LATCHED = 8;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                   clk       = 1'b0;
  logic                   reg_clk   = 1'b0;
  logic                   rst_n     = 1'b1;
  logic                   reg_rst_n = 1'b1;
  logic                   scan_en   = 1'b1;
  logic                   test_mode = 1'b1;
  logic [71:0]            scan_in   = '0;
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

  trs_top u_top (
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "ilk_shift_probe.svh"

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  // Inputs change on the falling reg_clk edge, half a period from the edge
  // that samples them. A request is raised only while csr_ack is low.
  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge reg_clk);
    if (csr_ack !== 1'b0) begin
      fail($sformatf("csr_ack %b before the read of %h", csr_ack, address));
      return;
    end
    csr_write = 1'b0;
    csr_addr  = address;
    csr_wdata = '0;
    csr_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the read of %h in %0d reg_clk cycles, csr_ack %b",
                     address, ACK_TIMEOUT, csr_ack));
      csr_req = 1'b0;
      return;
    end
    data    = csr_rdata;
    csr_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack %b after the request for %h fell", csr_ack, address));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] status [2];
  real         released_ns;

  initial begin
    // Scan load, both clocks on the shift clock in phase
    for (int n = 0; n < SHIFTS; n++) begin
      scan_in = VECTOR[n];
      #(SHIFT_PERIOD_NS / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
    #1;
    if (loaded_count === WORD && loaded_latched === 1'b1)
      $display("ILK_SHIFT load ok count flops %h, flag 1 after %0d shifts", loaded_count, SHIFTS);
    else
      $display("ILK_SHIFT load FAIL count flops %h, flag %b after %0d shifts, expected %h and 1",
               loaded_count, loaded_latched, SHIFTS, WORD);

    // Functional mode with the clocks stopped, then rst_n at its minimum
    // length. The clocks start with the assertion, so that no functional
    // edge meets the shifted state before the reset does.
    #(SHIFT_PERIOD_NS / 2.0 - 1.0);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #(SHIFT_PERIOD_NS / 2.0);
    rst_n = 1'b0;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(RESET_NS);
        rst_n       = 1'b1;
        released_ns = $realtime;
      end
    join_none

    // Reads from the first reg_clk cycle after the release
    wait (rst_n === 1'b1);
    for (int r = 0; r < 2; r++) begin
      csr_read(ADDR_STATUS, status[r]);
      $display("ILK_SHIFT STATUS read %0d %h at %0.1f ns, %0.1f ns after the release", r, status[r],
               $realtime, $realtime - released_ns);
    end

    // Verdict
    if (status[0][31:16] === EXPECT && status[1][31:16] === EXPECT)
      $display("ILK_SHIFT count ok ILK_COUNT %h, the shifted word %h", status[0][31:16], WORD);
    else
      $display("ILK_SHIFT count FAIL ILK_COUNT %h then %h, expected %h (shifted word %h)",
               status[0][31:16], status[1][31:16], EXPECT, WORD);
    if (status[0][STATUS_ILK_LATCHED] === 1'b0 && status[1][STATUS_ILK_LATCHED] === 1'b0)
      $display("ILK_SHIFT latched ok ILK_LATCHED 0 in both reads");
    else
      $display("ILK_SHIFT latched FAIL ILK_LATCHED %b then %b, expected 0",
               status[0][STATUS_ILK_LATCHED], status[1][STATUS_ILK_LATCHED]);
    if (status[0][15:0] === 16'h0 && status[1][15:0] === 16'h0)
      $display("ILK_SHIFT status ok STATUS[15:0] 0000 in both reads");
    else
      $display("ILK_SHIFT status FAIL STATUS[15:0] %h then %h, expected 0000",
               status[0][15:0], status[1][15:0]);
    if (errors != 0)
      $display("ILK_SHIFT port FAIL %0d errors", errors);
    $display("ILK_SHIFT DONE at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #(SHIFTS * SHIFT_PERIOD_NS + 2000.0);
    $display("ILK_SHIFT watchdog FAIL at %0.1f ns", $realtime);
    $finish;
  end

endmodule
