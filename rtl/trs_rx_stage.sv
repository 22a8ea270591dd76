// ============================================================================
// trs_rx_stage.sv : receive bus register stage
// ============================================================================

module trs_rx_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] rx_in_data,
  input  logic         rx_in_valid,
  output logic [255:0] rx_out_data,
  output logic         rx_out_valid
);

  localparam int SLICES     = 8;
  localparam int SLICE_BITS = 256 / SLICES;

  // ---------------------------------------------------------------------------
  // Data slices
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  data_clk;
    logic [SLICE_BITS-1:0] data_q;

    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (rx_in_valid),
      .test_enable (scan_en),
      .clk_gated   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= rx_in_data[s*SLICE_BITS +: SLICE_BITS];
    end

    assign rx_out_data[s*SLICE_BITS +: SLICE_BITS] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Valid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
    end else begin
      rx_out_valid <= rx_in_valid;
    end
  end

endmodule
