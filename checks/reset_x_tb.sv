// ============================================================================
// reset_x_tb.sv : control outputs known after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int    CHANNELS   = 128;
  localparam real   ASSERT_NS  = 0.1;
  localparam real   RESET_NS   = 20.0;
  localparam real   RUN_NS     = 150.0;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   reg_rst_n = 1'b1;
  logic [255:0]           rx_out_data;
  logic                   rx_out_valid;
  logic [16*CHANNELS-1:0] drv_out;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic                   trig_out;
  logic                   ilk_out;
  logic [71:0]            scan_out;

  trs_top u_top (
    .rx_in_data   ('0),
    .rx_in_valid  (1'b0),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .drv_out      (drv_out),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ('0),
    .csr_wdata    ('0),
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
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Clocks

  always begin
    #0.333 clk = 1'b1;
    #0.334 clk = 1'b0;
  end

  always #2.5 reg_clk = ~reg_clk;

  // Both resets at their minimum length

  initial begin
    #(ASSERT_NS);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  end

  // Edges counted from the assertion

  int clk_edges = 0;
  int reg_clk_edges = 0;

  always @(posedge clk) begin
    if ($realtime > ASSERT_NS) begin
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if ($realtime > ASSERT_NS) begin
      reg_clk_edges <= reg_clk_edges + 1;
    end
  end

  // Each output is sampled half a cycle after every edge, once the edge from
  // which it is defined has passed.
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"drv_out", "rx_out_valid", "trig_out", "ilk_out", "csr_ack"};
  int    from  [OUTPUTS] = '{5, 4, 2, 2, 2};
  int    first_x [OUTPUTS] = '{-1, -1, -1, -1, -1};
  real   first_x_ns [OUTPUTS];
  string first_value [OUTPUTS];
  int    samples [OUTPUTS] = '{0, 0, 0, 0, 0};

  // With every input idle, each output also keeps its reset value of 0
  // through the run, so a random start shows a register without reset too.
  function automatic logic wrong(int index);
    case (index)
      0: return $isunknown(drv_out) || drv_out != '0;
      1: return $isunknown(rx_out_valid) || rx_out_valid;
      2: return $isunknown(trig_out) || trig_out;
      3: return $isunknown(ilk_out) || ilk_out;
      default: return $isunknown(csr_ack) || csr_ack;
    endcase
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (clk_edges >= from[i]) begin
        samples[i]++;
        if (wrong(i) && first_x[i] < 0) begin
          first_x[i]     = clk_edges;
          first_x_ns[i]  = $realtime;
          first_value[i] = $isunknown(i == 0 ? ^drv_out : i == 1 ? rx_out_valid : i == 2 ? trig_out : ilk_out)
                           ? "unknown" : "not 0";
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_edges >= from[4]) begin
      samples[4]++;
      if (wrong(4) && first_x[4] < 0) begin
        first_x[4]     = reg_clk_edges;
        first_x_ns[4]  = $realtime;
        first_value[4] = $isunknown(csr_ack) ? "unknown" : "not 0";
      end
    end
  end

  // Verdict

  initial begin
    #(ASSERT_NS + RESET_NS + RUN_NS);
    for (int i = 0; i < OUTPUTS; i++) begin
      string clock;
      clock = (i == 4) ? "reg_clk" : "clk";
      if (samples[i] == 0) begin
        $display("RESET %s FAIL never sampled", names[i]);
      end else if (first_x[i] >= 0) begin
        $display("RESET %s FAIL %s after %s edge %0d from the assertion (%0.3f ns)",
                 names[i], first_value[i], clock, first_x[i], first_x_ns[i]);
      end else begin
        $display("RESET %s ok known and 0 from %s edge %0d, %0d samples", names[i], clock, from[i], samples[i]);
      end
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
