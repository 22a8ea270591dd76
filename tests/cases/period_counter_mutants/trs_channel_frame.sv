// ============================================================================
// trs_channel_frame.sv : one channel behind its cluster's control registers
// ============================================================================

// The control registers are those of trs_cluster. The shadow and active
// clocks run on every cycle with free shadow data, which allows every
// sequence of entries that the gated clocks can give and more.
// EARLY_FIRING moves the strobe's N and H to the channel one edge before
// fire_q, as release 2.0 did, for the checks that must fail there.
`ifndef EARLY_FIRING
`define EARLY_FIRING 0
`endif

module trs_channel_frame (
  input logic        clk,
  input logic        rst_n,
  input logic        fire_strobe,
  input logic [9:0]  fire_cycles,
  input logic [7:0]  fire_half_period,
  input logic        cutoff,
  input logic        leak_tick,
  input logic [31:0] shadow_data
);

  logic       reset_q;
  logic       fire_q;
  logic       cutoff_q;
  logic       leak_q;
  logic [9:0] next_period_q;
  logic [7:0] next_position_q;
  logic       next_empty_q;
  logic [9:0] last_period_q;
  logic [7:0] last_position_q;
  logic       empty_firing_q;
  logic [1:0] drive;
  logic       cut;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fire_q   <= 1'b0;
      cutoff_q <= 1'b0;
      leak_q   <= 1'b0;
    end else begin
      fire_q   <= fire_strobe;
      cutoff_q <= cutoff;
      leak_q   <= leak_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_strobe) begin
      next_period_q   <= fire_cycles - 10'd1;
      next_position_q <= fire_half_period - 8'd1;
      next_empty_q    <= (fire_cycles == 10'd0) || (fire_half_period == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      last_period_q   <= '0;
      last_position_q <= '0;
      empty_firing_q  <= 1'b1;
    end else if (`EARLY_FIRING && fire_strobe) begin
      last_period_q   <= fire_cycles - 10'd1;
      last_position_q <= fire_half_period - 8'd1;
      empty_firing_q  <= (fire_cycles == 10'd0) || (fire_half_period == 8'd0);
    end else if (!`EARLY_FIRING && fire_q) begin
      last_period_q   <= next_period_q;
      last_position_q <= next_position_q;
      empty_firing_q  <= next_empty_q;
    end
  end

  trs_channel u_channel (
    .clk           (clk),
    .shadow_clk    (clk),
    .active_clk    (clk),
    .reset         (reset_q),
    .fire          (fire_q),
    .cutoff        (cutoff_q),
    .leak_tick     (leak_q),
    .last_period   (last_period_q),
    .last_position (last_position_q),
    .empty_firing  (empty_firing_q),
    .shadow_data   (shadow_data),
    .drive         (drive),
    .cut           (cut)
  );

endmodule
