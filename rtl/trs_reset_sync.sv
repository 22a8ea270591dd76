// ============================================================================
// trs_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module trs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  // Assertion is asynchronous and release waits two edges. These are the only
  // asynchronously reset flops of the design, and they stay off the chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan shift drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

endmodule
