// ============================================================================
// trs_spine.sv : spine station for four tiles
// ============================================================================

module trs_spine #(
  parameter int TILES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     reload_data_in,
  input  logic [TILES-1:0] reload_valid_in,
  input  logic [4:0]       reload_index_in,
  input  logic             fire_strobe_in,
  input  logic [9:0]       fire_cycles_in,
  input  logic [7:0]       fire_half_period_in,
  input  logic [3:0]       leak_rate_in,
  input  logic             cutoff_in,
  input  logic [TILES-1:0] over_limit_in,
  output logic [127:0]     reload_data,
  output logic [TILES-1:0] reload_valid,
  output logic [4:0]       reload_index,
  output logic [TILES-1:0] fire_strobe,
  output logic [9:0]       fire_cycles,
  output logic [7:0]       fire_half_period,
  output logic [3:0]       leak_rate,
  output logic [TILES-1:0] cutoff,
  output logic [TILES-1:0] tile_rst_n,
  output logic             over_limit
);

  logic [127:0]     reload_data_q;
  logic [TILES-1:0] reload_valid_q;
  logic [4:0]       reload_index_q;
  logic [TILES-1:0] fire_strobe_q;
  logic [9:0]       fire_cycles_q;
  logic [7:0]       fire_half_period_q;
  logic [3:0]       leak_rate_q;
  logic [TILES-1:0] cutoff_q;
  logic [TILES-1:0] tile_rst_n_q;
  logic [TILES-1:0] tile_over_limit_q;
  logic             over_limit_q;

  // ---------------------------------------------------------------------------
  // Shared data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reload_data_q      <= reload_data_in;
    reload_index_q     <= reload_index_in;
    fire_cycles_q      <= fire_cycles_in;
    fire_half_period_q <= fire_half_period_in;
    leak_rate_q        <= leak_rate_in;
  end

  // ---------------------------------------------------------------------------
  // Per-tile controls
  // ---------------------------------------------------------------------------

  // One copy per tile keeps the fan-out of each strobe, cutoff and reset to a
  // single tile pin. Synthesis must keep these registers apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_valid_q <= '0;
      fire_strobe_q  <= '0;
      cutoff_q       <= '0;
    end else begin
      reload_valid_q <= reload_valid_in;
      fire_strobe_q  <= {TILES{fire_strobe_in}};
      cutoff_q       <= {TILES{cutoff_in}};
    end
  end

  always_ff @(posedge clk) begin
    tile_rst_n_q <= {TILES{rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Over-limit collection
  // ---------------------------------------------------------------------------

  // The run from the farthest tile's spine entry to the station is about
  // 173 um, too long for one cycle with the OR behind it, so each tile's
  // report is registered on the way, near its own pin. The report only has
  // to arrive before the next therapy fire strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_over_limit_q <= '0;
      over_limit_q      <= 1'b0;
    end else begin
      tile_over_limit_q <= over_limit_in;
      over_limit_q      <= |tile_over_limit_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign reload_data      = reload_data_q;
  assign reload_valid     = reload_valid_q;
  assign reload_index     = reload_index_q;
  assign fire_strobe      = fire_strobe_q;
  assign fire_cycles      = fire_cycles_q;
  assign fire_half_period = fire_half_period_q;
  assign leak_rate        = leak_rate_q;
  assign cutoff           = cutoff_q;
  assign tile_rst_n       = tile_rst_n_q;
  assign over_limit       = over_limit_q;

endmodule
