// ============================================================================
// trs_period_counter_mutant.sv : mutated period counter beside the channel's
// ============================================================================

// The counter is written as the mutant netlist builds it, with every hold
// taken from the register's (mutated) output. Every input comes from the
// unchanged channel, which is sound as long as the assertion holds, because
// the rest of the channel sees periods_left only through firing_end and only
// in PULSE.
//   KIND 91  output bit 5 inverted, for every reader and the holds
//   KIND 28  bit 5 stuck at 1 on the hold outside PULSE
//   KIND 1   output bit 5 inverted for the readers only, the hold keeping
//            the stored count; this one is not equivalent and must fail
module trs_period_counter_mutant #(
  parameter int KIND = 91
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
  logic [9:0] periods_read;
  logic [9:0] periods_hold;

  assign periods_read = (KIND == 28) ? periods : (periods ^ 10'h020);
  assign periods_hold = (KIND == 1) ? periods : periods_read;

  always_ff @(posedge clk) begin
    if (start) begin
      periods <= last_period;
    end else if (state == PULSE) begin
      if (half_end && polarity) begin
        periods <= periods_read - 10'd1;
      end else begin
        periods <= periods_hold;
      end
    end else if (KIND == 28) begin
      periods <= periods_hold | 10'h020;
    end else begin
      periods <= periods_hold;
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
      assert (firing_end == (half_end && polarity && (periods_read == 10'd0)));
    end
  end

endmodule

`ifndef PERIOD_MUTANT
`define PERIOD_MUTANT 91
`endif

bind trs_channel trs_period_counter_mutant #(.KIND(`PERIOD_MUTANT)) u_period_mutant (
  .clk         (clk),
  .start       (start),
  .state       (2'(state)),
  .half_end    (half_end),
  .polarity    (polarity),
  .last_period (last_period),
  .firing_end  (firing_end)
);
