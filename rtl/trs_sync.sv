// ============================================================================
// trs_sync.sv : two-flop level synchronizer
// ============================================================================

module trs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // Each bit is synchronized on its own, so a wider instance may carry only
  // independent static bits, never a bus that must arrive as one value.
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
