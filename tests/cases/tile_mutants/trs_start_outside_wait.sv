// ============================================================================
// trs_start_outside_wait.sv : zero flag of the delay counter outside WAIT
// ============================================================================

// A start without its state term differs from the design only in cycles
// outside WAIT with delay_zero set. In each such cycle the channel must be
// IDLE with an empty firing, where such a start keeps IDLE, drives 00 and
// loads only counters that the next start loads again. With the firing's
// values moved one edge before fire_q, the stale flag left by a reset in
// WAIT meets a non-empty firing, so that variant must fail.
module trs_start_outside_wait (
  input logic       clk,
  input logic       reset,
  input logic [1:0] state,
  input logic       delay_zero,
  input logic       empty
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;

  // reset in the first cycle, as at power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  always @(posedge clk) begin
    if (started && !reset && (state != WAIT) && delay_zero) begin
      assert ((state == IDLE) && empty);
    end
  end

endmodule

bind trs_channel trs_start_outside_wait u_start_outside_wait (
  .clk        (clk),
  .reset      (reset),
  .state      (2'(state)),
  .delay_zero (delay_zero),
  .empty      (empty)
);
