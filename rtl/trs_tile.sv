// ============================================================================
// trs_tile.sv : element tile with spine entry and drive bank
// ============================================================================

module trs_tile #(
  parameter int CHANNELS = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [255:0]          rx_in_data,
  input  logic                  rx_in_valid,
  output logic [255:0]          rx_out_data,
  output logic                  rx_out_valid,
  output logic [2*CHANNELS-1:0] drv_out,
  input  logic [127:0]          reload_data,
  input  logic [4:0]            reload_index,
  input  logic                  reload_valid,
  input  logic                  fire_strobe,
  input  logic [9:0]            fire_cycles,
  input  logic [7:0]            fire_half_period,
  input  logic [3:0]            leak_rate,
  input  logic                  cutoff,
  output logic                  over_limit,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  localparam int CLUSTERS   = CHANNELS / 8;
  localparam int GROUPS     = CHANNELS / 4;
  localparam int LEAK_BITS  = 14;

  logic                  rst_n_q;
  logic [127:0]          reload_data_q;
  logic [4:0]            reload_index_q;
  logic                  reload_valid_q;
  logic                  fire_strobe_q;
  logic [9:0]            fire_cycles_q;
  logic [7:0]            fire_half_period_q;
  logic [3:0]            leak_rate_q;
  logic                  cutoff_q;
  logic                  over_limit_q;
  logic [LEAK_BITS-1:0]  leak_count;
  logic [LEAK_BITS-1:0]  leak_mask;
  logic                  leak_tick;
  logic [GROUPS-1:0]     shadow_load;
  logic [2*CHANNELS-1:0] drive;
  logic [2*CHANNELS-1:0] bank;
  logic [CLUSTERS-1:0]   cluster_over_limit;

  // ---------------------------------------------------------------------------
  // Spine entry
  // ---------------------------------------------------------------------------

  // A strobe sampled here reaches the cluster fire registers at the next edge
  // and loads every channel counter at the edge after, in every cluster alike.
  always_ff @(posedge clk) begin
    rst_n_q            <= rst_n;
    reload_data_q      <= reload_data;
    reload_index_q     <= reload_index;
    fire_cycles_q      <= fire_cycles;
    fire_half_period_q <= fire_half_period;
    leak_rate_q        <= leak_rate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reload_valid_q <= 1'b0;
      fire_strobe_q  <= 1'b0;
      cutoff_q       <= 1'b0;
      over_limit_q   <= 1'b0;
    end else begin
      reload_valid_q <= reload_valid;
      fire_strobe_q  <= fire_strobe;
      cutoff_q       <= cutoff;
      over_limit_q   <= |cluster_over_limit;
    end
  end

  assign over_limit = over_limit_q;

  // ---------------------------------------------------------------------------
  // Leak prescaler
  // ---------------------------------------------------------------------------

  // Rates 0 to 14 tick every 2^rate cycles and 15 never ticks. The mask never
  // reaches bit 14, so the counter stops at 14 bits.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      leak_count <= '0;
    end else begin
      leak_count <= leak_count + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < LEAK_BITS; i++) begin
      leak_mask[i] = (leak_rate_q > 4'(i));
    end
  end

  assign leak_tick = (leak_rate_q != 4'd15) && ((leak_count & leak_mask) == '0);

  // ---------------------------------------------------------------------------
  // Reload group decode
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_decode
    assign shadow_load[g] = reload_valid_q && (reload_index_q == 5'(g));
  end

  // ---------------------------------------------------------------------------
  // Clusters and drive bank
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    logic        cluster_reset;
    logic [15:0] bank_q;

    trs_cluster u_cluster (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .fire_strobe      (fire_strobe_q),
      .fire_cycles      (fire_cycles_q),
      .fire_half_period (fire_half_period_q),
      .cutoff           (cutoff_q),
      .leak_tick        (leak_tick),
      .shadow_load      (shadow_load[2*k +: 2]),
      .reload_data      (reload_data_q),
      .scan_en          (scan_en),
      .drive            (drive[16*k +: 16]),
      .over_limit       (cluster_over_limit[k]),
      .reset            (cluster_reset)
    );

    always_ff @(posedge clk) begin
      if (cluster_reset) begin
        bank_q <= '0;
      end else begin
        bank_q <= drive[16*k +: 16];
      end
    end

    assign bank[16*k +: 16] = bank_q;
  end

  // ---------------------------------------------------------------------------
  // Pair gate
  // ---------------------------------------------------------------------------

  // Each bit passes only while its partner is 0, so a pair can never leave
  // the tile as 11, also from a random state before reset reaches the bank.
  for (genvar i = 0; i < CHANNELS; i++) begin : g_pair
    assign drv_out[2*i]   = bank[2*i]   && !bank[2*i+1] && !test_mode;
    assign drv_out[2*i+1] = bank[2*i+1] && !bank[2*i]   && !test_mode;
  end

  // ---------------------------------------------------------------------------
  // Receive stage
  // ---------------------------------------------------------------------------

  trs_rx_stage u_rx_stage (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .rx_in_data   (rx_in_data),
    .rx_in_valid  (rx_in_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  assign scan_out = '0;

endmodule
