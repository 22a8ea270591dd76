// ============================================================================
// trs_cluster.sv : eight channels with their local control registers
// ============================================================================

module trs_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fire_strobe,
  input  logic [9:0]   fire_cycles,
  input  logic [7:0]   fire_half_period,
  input  logic         cutoff,
  input  logic         leak_tick,
  input  logic [1:0]   shadow_load,
  input  logic [127:0] reload_data,
  input  logic         scan_en,
  output logic [15:0]  drive,
  output logic         over_limit,
  output logic         reset
);

  localparam int GROUPS         = 2;
  localparam int GROUP_CHANNELS = 4;

  logic       reset_q;
  logic       fire_q;
  logic       cutoff_q;
  logic       leak_q;
  logic       over_limit_q;
  logic [9:0] next_period_q;
  logic [7:0] next_position_q;
  logic       next_empty_q;
  logic [9:0] last_period_q;
  logic [7:0] last_position_q;
  logic       empty_firing_q;
  logic [7:0] cut;

  // ---------------------------------------------------------------------------
  // Replicated control registers
  // ---------------------------------------------------------------------------

  // One copy of each per cluster keeps the fan-out local. They must stay
  // unmerged through synthesis, since merging them rebuilds the long nets.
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

  // ---------------------------------------------------------------------------
  // Firing parameters
  // ---------------------------------------------------------------------------

  // Kept as count minus one, which the channels reload directly. The new
  // strobe's values wait one cycle and move to the channels with fire_q, since
  // a channel can still start its old firing in the cycle before the restart.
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
    end else if (fire_q) begin
      last_period_q   <= next_period_q;
      last_position_q <= next_position_q;
      empty_firing_q  <= next_empty_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Groups of four channels
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic shadow_clk;
    logic active_clk;

    trs_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load[g]),
      .test_enable (scan_en),
      .clk_gated   (shadow_clk)
    );

    trs_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (fire_q),
      .test_enable (scan_en),
      .clk_gated   (active_clk)
    );

    for (genvar l = 0; l < GROUP_CHANNELS; l++) begin : g_lane
      localparam int CHANNEL = g * GROUP_CHANNELS + l;

      trs_channel u_channel (
        .clk           (clk),
        .shadow_clk    (shadow_clk),
        .active_clk    (active_clk),
        .reset         (reset_q),
        .fire          (fire_q),
        .cutoff        (cutoff_q),
        .leak_tick     (leak_q),
        .last_period   (last_period_q),
        .last_position (last_position_q),
        .empty_firing  (empty_firing_q),
        .shadow_data   (reload_data[32*l +: 32]),
        .drive         (drive[2*CHANNEL +: 2]),
        .cut           (cut[CHANNEL])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Over-limit collection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_q) begin
      over_limit_q <= 1'b0;
    end else begin
      over_limit_q <= |cut;
    end
  end

  assign over_limit = over_limit_q;
  assign reset      = reset_q;

endmodule
