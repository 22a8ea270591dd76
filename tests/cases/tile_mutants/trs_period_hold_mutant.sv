// ============================================================================
// trs_period_hold_mutant.sv : period counter with a toggling hold
// ============================================================================

// The counter is written as the mutant netlist builds it. Every input comes
// from the unchanged channel, which is sound while the assertion holds,
// because the channel reads periods_left only through firing_end in PULSE.
//   KIND 7  bit 5 inverted on the hold in PULSE between half ends
//   KIND 2  bit 5 inverted on the hold at a half end of polarity 0, which
//           toggles it once a period; this one must fail
module trs_period_hold_mutant #(
  parameter int KIND = 7
) (
  input logic       clk,
  input logic       start,
  input logic [1:0] state,
  input logic       half_end,
  input logic       polarity,
  input logic [9:0] last_period,
  input logic       firing_end
);

  localparam logic [1:0] PULSE = 2'd2;

  logic [9:0] periods;
  logic [9:0] between_hold;
  logic [9:0] half_end_hold;

  assign between_hold  = (KIND == 7) ? (periods ^ 10'h020) : periods;
  assign half_end_hold = (KIND == 2) ? (periods ^ 10'h020) : periods;

  always_ff @(posedge clk) begin
    if (start) begin
      periods <= last_period;
    end else if (state == PULSE) begin
      if (!half_end) begin
        periods <= between_hold;
      end else if (polarity) begin
        periods <= periods - 10'd1;
      end else begin
        periods <= half_end_hold;
      end
    end
  end

  // start outside PULSE, as after a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (state != PULSE);
    end
  end

  always @(posedge clk) begin
    if (state == PULSE) begin
      assert (firing_end == (half_end && polarity && (periods == 10'd0)));
    end
  end

endmodule

`ifndef HOLD_MUTANT
`define HOLD_MUTANT 7
`endif

bind trs_channel trs_period_hold_mutant #(.KIND(`HOLD_MUTANT)) u_hold_mutant (
  .clk         (clk),
  .start       (start),
  .state       (2'(state)),
  .half_end    (half_end),
  .polarity    (polarity),
  .last_period (last_period),
  .firing_end  (firing_end)
);
