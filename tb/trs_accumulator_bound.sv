// ============================================================================
// trs_accumulator_bound.sv : on-time accumulator bound in every channel
// ============================================================================

module trs_accumulator_bound (
  input logic        reset,
  input logic [15:0] acc
);

  // The largest allowance (255) sets the limit at 65,280. The count passes
  // it at 65,281, then the cut and the drive register each let one more
  // on-cycle through, so it stops at 65,283 and never saturates at 0xFFFF.
  localparam logic [15:0] ACC_BOUND = 16'd65283;

  // A random start state may hold any count, so the check is armed when a
  // reset ends. It wakes only when the count leaves the bound, because a
  // check on every clock edge of all 1,024 channels doubles the bench's time.
  logic armed = 1'b0;
  wire  in_bound = !armed || (acc <= ACC_BOUND);

  always @(negedge reset)
    armed = 1'b1;

  always @(negedge in_bound)
    assert (in_bound)
      else $error("accumulator %0d above %0d in %m", acc, ACC_BOUND);

endmodule

// Netlists have no trs_channel, so there the bind finds no target and the
// bench runs without the check.
bind trs_channel trs_accumulator_bound u_accumulator_bound (
  .reset (reset),
  .acc   (acc)
);
