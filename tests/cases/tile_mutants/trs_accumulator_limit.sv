// ============================================================================
// trs_accumulator_limit.sv : bound on the channel's on-time accumulator
// ============================================================================

// 65,283 is the bound of the design, so acc never reaches 0xFFFF and
// acc_full is never 1. Without the reset at power-up, acc starts anywhere
// and only line 171 clears it, so that variant must fail.
module trs_accumulator_limit #(
  parameter bit POWER_UP_RESET = 1'b1
) (
  input logic        clk,
  input logic        reset,
  input logic [15:0] acc
);

  // reset in the first cycle, as at power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started && POWER_UP_RESET) begin
      assume (reset);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (acc <= 16'd65283);
    end
  end

endmodule

`ifndef POWER_UP_RESET
`define POWER_UP_RESET 1
`endif

bind trs_channel trs_accumulator_limit #(.POWER_UP_RESET(`POWER_UP_RESET)) u_accumulator_limit (
  .clk   (clk),
  .reset (reset),
  .acc   (acc)
);
