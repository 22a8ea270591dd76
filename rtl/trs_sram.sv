// ============================================================================
// trs_sram.sv : pattern SRAM with registered inputs and output
// ============================================================================

module trs_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   address_q;
  logic [127:0] wdata_q;
  logic         wdata_clk;
  logic [127:0] macro_rdata;
  logic [127:0] rdata_q;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= ce && we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  trs_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (we),
    .test_enable (scan_en),
    .clk_gated   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // ---------------------------------------------------------------------------
  // Macro and read register
  // ---------------------------------------------------------------------------

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (address_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // Nothing sits between the macro and this register, because the macro's
  // clock-to-output already takes a third of the cycle.
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule
