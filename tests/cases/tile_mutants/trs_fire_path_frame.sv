// ============================================================================
// trs_fire_path_frame.sv : fire strobe path from sequencer to cluster
// ============================================================================

// The registers are those of trs_sequencer, trs_spine, trs_tile and
// trs_cluster on the path of the fire strobe and rst_n.
// The sequencer and the stations take their resets from one stage of the
// top's reset pipeline (unit_rst_n). The fire request is free, and the count
// is free at the tile's port, as the tile's own ports allow. The mutant
// registers are the cluster's next_period_q and last_period_q as a mutant
// loads them:
//   BOTH_STAGES 0  next_period_q without its enable, in every cycle
//   BOTH_STAGES 1  both registers without their enables; this one must fail
module trs_fire_path_frame #(
  parameter bit BOTH_STAGES = 1'b0
) (
  input logic       clk,
  input logic       unit_rst_n,
  input logic       fire,
  input logic [9:0] port_cycles
);

  // sequencer
  logic       sequencer_strobe_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sequencer_strobe_q <= 1'b0;
    end else begin
      sequencer_strobe_q <= fire;
    end
  end

  // station
  logic       station_strobe_q;
  logic       station_tile_rst_n_q;

  always_ff @(posedge clk) begin
    station_tile_rst_n_q <= unit_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      station_strobe_q <= 1'b0;
    end else begin
      station_strobe_q <= sequencer_strobe_q;
    end
  end

  // tile entry
  logic       tile_rst_n_q;
  logic       tile_strobe_q;
  logic [9:0] tile_cycles_q;

  always_ff @(posedge clk) begin
    tile_rst_n_q  <= station_tile_rst_n_q;
    tile_cycles_q <= port_cycles;
  end

  always_ff @(posedge clk) begin
    if (!tile_rst_n_q) begin
      tile_strobe_q <= 1'b0;
    end else begin
      tile_strobe_q <= station_strobe_q;
    end
  end

  // cluster
  logic       reset_q;
  logic       fire_q;
  logic [9:0] next_period_q;
  logic [9:0] last_period_q;
  logic [9:0] mutant_next_period_q;
  logic [9:0] mutant_last_period_q;

  always_ff @(posedge clk) begin
    reset_q <= !tile_rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fire_q <= 1'b0;
    end else begin
      fire_q <= tile_strobe_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_strobe_q) begin
      next_period_q <= tile_cycles_q - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      last_period_q <= '0;
    end else if (fire_q) begin
      last_period_q <= next_period_q;
    end
  end

  always_ff @(posedge clk) begin
    mutant_next_period_q <= tile_cycles_q - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mutant_last_period_q <= '0;
    end else if (fire_q || BOTH_STAGES) begin
      mutant_last_period_q <= mutant_next_period_q;
    end
  end

  // A channel can start only in WAIT, which it enters at the edge after
  // fire_q and leaves under reset_q, so it reads last_period only in the
  // cycles that armed_q marks.
  logic armed_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      armed_q <= 1'b0;
    end else if (fire_q) begin
      armed_q <= 1'b1;
    end
  end

  // rst_n at power-up, held through the four stages to the cluster
  logic [2:0] started = '0;

  always_ff @(posedge clk) begin
    if (started != 3'd7) begin
      started <= started + 3'd1;
    end
  end

  always_comb begin
    if (started < 3'd4) begin
      assume (!unit_rst_n);
    end
  end

  always @(posedge clk) begin
    if (started == 3'd7 && armed_q && !reset_q && !fire_q) begin
      assert (mutant_last_period_q == last_period_q);
    end
  end

endmodule
