// ============================================================================
// trs_top.sv : transmit-receive sequencer top level
// ============================================================================

module trs_top #(
  parameter int CHANNELS = 128
) (
  input  logic [255:0]            rx_in_data,
  input  logic                    rx_in_valid,
  output logic [255:0]            rx_out_data,
  output logic                    rx_out_valid,
  output logic [16*CHANNELS-1:0]  drv_out,
  input  logic                    csr_req,
  input  logic                    csr_write,
  input  logic [15:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,
  input  logic                    trig_in,
  output logic                    trig_out,
  input  logic                    ilk_in,
  output logic                    ilk_out,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // The top's own chains (bits 71:64) are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]             scan_out
);

  // Reset tree branches
  localparam int CONTROL = 0;
  localparam int MEMORY  = 1;
  localparam int WEST    = 2;
  localparam int EAST    = 3;

  logic              core_rst_n;
  logic              reg_own_rst_n;
  logic              reg_core_rst_n;
  logic              reg_side_rst_n;
  logic [3:0]        unit_rst_n_q;

  logic              ilk_in_q;
  logic              ilk_previous_q;
  logic              ilk_latched_q;
  logic [15:0]       ilk_count_q;
  logic              ilk_clear;
  logic              interlock;
  logic              ilk_out_q;

  logic              access_request;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_wdata;
  logic              access_grant;
  logic              access_done;
  logic [31:0]       access_rdata;

  logic              table_request;
  logic              table_grant;
  logic              table_done;
  logic [31:0]       table_rdata;

  logic              sched_write;
  logic [31:0]       sched_rdata;
  logic              arm;
  logic [4:0]        last_entry;
  logic [3:0]        leak_rate;
  logic              running;
  logic              over_limit;
  logic [31:0]       fire_count;
  logic [9:0]        burst_cycles;
  logic              fire_strobe;
  logic [9:0]        fire_cycles;
  logic [7:0]        fire_half_period;

  logic              reload_start;
  logic [2:0]        reload_pattern;
  logic              reload_request;
  logic [2:0]        reload_active_pattern;
  logic              reload_grant;
  logic              reload_read;
  logic [7:0]        reload_address;
  logic              reload_done;
  logic              reload_busy;
  logic [127:0]      reload_data;
  logic [7:0]        reload_valid;
  logic [4:0]        reload_index;
  logic [8:0]        reload_words;
  logic [8:0]        reload_cycles;

  logic              bist_start;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_address;
  logic              bist_bit;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_refused;
  logic              bist_fail;
  logic              bist_finish;
  logic [31:0]       bist_rdata;

  logic [7:0]        sram_ce;
  logic [7:0]        sram_we;
  logic [63:0]       sram_address;
  logic [1023:0]     sram_wdata;
  logic [1023:0]     sram_rdata;

  logic [1:0]        station_over_limit;
  logic [255:0]      rx_data  [9];
  logic [8:0]        rx_valid;
  logic [127:0]      tile_reload_data [8];
  logic [4:0]        tile_reload_index [8];
  logic [7:0]        tile_reload_valid;
  logic [7:0]        tile_fire_strobe;
  logic [9:0]        tile_fire_cycles [8];
  logic [7:0]        tile_fire_half_period [8];
  logic [3:0]        tile_leak_rate [8];
  logic [7:0]        tile_cutoff;
  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_over_limit;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  trs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  trs_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_own_rst_n)
  );

  // The register side holds its request and acknowledge low while the clk
  // domain is in reset, so it watches rst_n through its own synchronizer.
  trs_reset_sync u_reg_core_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_core_rst_n)
  );

  // Registered once more, because both synchronizer outputs fall
  // asynchronously and feed synchronous resets in the bridge.
  always_ff @(posedge reg_clk) begin
    reg_side_rst_n <= reg_own_rst_n && reg_core_rst_n;
  end

  // First stage of the pipelined reset, one register per branch
  always_ff @(posedge clk) begin
    unit_rst_n_q <= {4{core_rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Trigger and interlock
  // ---------------------------------------------------------------------------

  // The latched interlock holds the cut after ilk_in falls, until a clear
  // that quotes the current count while the registered ilk_in is low. A set
  // wins over a clear.
  always_ff @(posedge clk) begin
    if (!unit_rst_n_q[CONTROL]) begin
      ilk_in_q      <= 1'b0;
      ilk_latched_q <= 1'b0;
      ilk_out_q     <= 1'b0;
    end else begin
      ilk_in_q <= ilk_in;
      if (ilk_in_q) begin
        ilk_latched_q <= 1'b1;
      end else if (ilk_clear) begin
        ilk_latched_q <= 1'b0;
      end
      ilk_out_q <= interlock || over_limit;
    end
  end

  // The count has no reset, so that no reset brings it back to a value that a
  // clear read before the reset could quote. The previous input needs none,
  // because rst_n holds the input register at 0.
  always_ff @(posedge clk) begin
    ilk_previous_q <= ilk_in_q;
    if (ilk_in_q && !ilk_previous_q) begin
      ilk_count_q <= ilk_count_q + 16'd1;
    end
  end

  assign interlock = ilk_in_q || ilk_latched_q;

  assign trig_out = fire_strobe && !test_mode;
  assign ilk_out  = ilk_out_q || test_mode;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  trs_csr_bridge u_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_side_rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .rst_n          (unit_rst_n_q[CONTROL]),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_grant   (access_grant),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  trs_csr u_csr (
    .clk            (clk),
    .rst_n          (unit_rst_n_q[CONTROL]),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .control_wdata  (access_wdata),
    .access_grant   (access_grant),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .table_request  (table_request),
    .table_grant    (table_grant),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .sched_write    (sched_write),
    .sched_rdata    (sched_rdata),
    .arm            (arm),
    .last_entry     (last_entry),
    .leak_rate      (leak_rate),
    .running        (running),
    .reload_busy    (reload_busy),
    .over_limit     (over_limit),
    .ilk_in         (ilk_in_q),
    .ilk_latched    (ilk_latched_q),
    .ilk_count      (ilk_count_q),
    .ilk_clear      (ilk_clear),
    .fire_count     (fire_count),
    .burst_cycles   (burst_cycles),
    .reload_words   (reload_words),
    .reload_cycles  (reload_cycles),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .bist_finish    (bist_finish),
    .bist_rdata     (bist_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and reload
  // ---------------------------------------------------------------------------

  trs_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (unit_rst_n_q[CONTROL]),
    .scan_en          (scan_en),
    .arm              (arm),
    .last_entry       (last_entry),
    .bist_busy        (bist_busy),
    .trig_in          (trig_in),
    .over_limit_west  (station_over_limit[0]),
    .over_limit_east  (station_over_limit[1]),
    .sched_write      (sched_write),
    .sched_address    (access_address[5:0]),
    .sched_wdata      (access_wdata[29:0]),
    .sched_rdata      (sched_rdata),
    .reload_start     (reload_start),
    .reload_pattern   (reload_pattern),
    .reload_done      (reload_done),
    .fire_strobe      (fire_strobe),
    .fire_cycles      (fire_cycles),
    .fire_half_period (fire_half_period),
    .running          (running),
    .over_limit       (over_limit),
    .fire_count       (fire_count),
    .burst_cycles     (burst_cycles)
  );

  trs_reload #(
    .CHANNELS (CHANNELS)
  ) u_reload (
    .clk            (clk),
    .rst_n          (unit_rst_n_q[MEMORY]),
    .start          (reload_start),
    .pattern        (reload_pattern),
    .request        (reload_request),
    .active_pattern (reload_active_pattern),
    .grant          (reload_grant),
    .read           (reload_read),
    .address        (reload_address),
    .done           (reload_done),
    .busy           (reload_busy),
    .sram_rdata     (sram_rdata),
    .reload_data    (reload_data),
    .reload_valid   (reload_valid),
    .reload_index   (reload_index),
    .reload_words   (reload_words),
    .reload_cycles  (reload_cycles)
  );

  // ---------------------------------------------------------------------------
  // Pattern memories
  // ---------------------------------------------------------------------------

  trs_table_port u_table_port (
    .clk            (clk),
    .rst_n          (unit_rst_n_q[MEMORY]),
    .access_request (table_request),
    .access_write   (access_write),
    .access_pattern (access_address[12:10]),
    .access_word    (access_address[9:2]),
    .access_lane    (access_address[1:0]),
    .access_wdata   (access_wdata),
    .access_grant   (table_grant),
    .access_done    (table_done),
    .access_rdata   (table_rdata),
    .reload_request (reload_request),
    .reload_pattern (reload_active_pattern),
    .reload_grant   (reload_grant),
    .reload_read    (reload_read),
    .reload_address (reload_address),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_address   (bist_address),
    .bist_bit       (bist_bit),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_address   (sram_address),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  trs_mbist u_mbist (
    .clk            (clk),
    .rst_n          (unit_rst_n_q[MEMORY]),
    .start          (bist_start),
    .sequencer_idle (!running),
    .reload_idle    (!reload_busy),
    .active         (bist_active),
    .sram_ce        (bist_ce),
    .sram_we        (bist_we),
    .sram_address   (bist_address),
    .sram_bit       (bist_bit),
    .sram_rdata     (sram_rdata),
    .busy           (bist_busy),
    .done           (bist_done),
    .refused        (bist_refused),
    .fail           (bist_fail),
    .finish         (bist_finish),
    .read_address   (access_address[6:0]),
    .read_data      (bist_rdata)
  );

  for (genvar m = 0; m < 8; m++) begin : u_sram
    trs_sram u_sram (
      .clk     (clk),
      .rst_n   (unit_rst_n_q[MEMORY]),
      .scan_en (scan_en),
      .ce      (sram_ce[m]),
      .we      (sram_we[m]),
      .address (sram_address[8*m +: 8]),
      .wdata   (sram_wdata[128*m +: 128]),
      .rdata   (sram_rdata[128*m +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // Spine stations
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_station
    logic [127:0] station_reload_data;
    logic [4:0]   station_reload_index;
    logic [9:0]   station_fire_cycles;
    logic [7:0]   station_fire_half_period;
    logic [3:0]   station_leak_rate;

    trs_spine #(
      .TILES (4)
    ) u_spine (
      .clk                 (clk),
      .rst_n               (unit_rst_n_q[(s == 0) ? WEST : EAST]),
      .reload_data_in      (reload_data),
      .reload_valid_in     (reload_valid[4*s +: 4]),
      .reload_index_in     (reload_index),
      .fire_strobe_in      (fire_strobe),
      .fire_cycles_in      (fire_cycles),
      .fire_half_period_in (fire_half_period),
      .leak_rate_in        (leak_rate),
      .cutoff_in           (interlock),
      .over_limit_in       (tile_over_limit[4*s +: 4]),
      .reload_data         (station_reload_data),
      .reload_valid        (tile_reload_valid[4*s +: 4]),
      .reload_index        (station_reload_index),
      .fire_strobe         (tile_fire_strobe[4*s +: 4]),
      .fire_cycles         (station_fire_cycles),
      .fire_half_period    (station_fire_half_period),
      .leak_rate           (station_leak_rate),
      .cutoff              (tile_cutoff[4*s +: 4]),
      .tile_rst_n          (tile_rst_n[4*s +: 4]),
      .over_limit          (station_over_limit[s])
    );

    for (genvar i = 0; i < 4; i++) begin : g_fanout
      assign tile_reload_data[4*s + i]      = station_reload_data;
      assign tile_reload_index[4*s + i]     = station_reload_index;
      assign tile_fire_cycles[4*s + i]      = station_fire_cycles;
      assign tile_fire_half_period[4*s + i] = station_fire_half_period;
      assign tile_leak_rate[4*s + i]        = station_leak_rate;
    end
  end

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  assign rx_data[0]  = rx_in_data;
  assign rx_valid[0] = rx_in_valid;

  // The tile is hardened with its own default CHANNELS, which must equal the
  // top's, so it is instantiated without an override.
  for (genvar t = 0; t < 8; t++) begin : u_tile
    trs_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_rst_n[t]),
      .rx_in_data       (rx_data[t]),
      .rx_in_valid      (rx_valid[t]),
      .rx_out_data      (rx_data[t+1]),
      .rx_out_valid     (rx_valid[t+1]),
      .drv_out          (drv_out[2*CHANNELS*t +: 2*CHANNELS]),
      .reload_data      (tile_reload_data[t]),
      .reload_index     (tile_reload_index[t]),
      .reload_valid     (tile_reload_valid[t]),
      .fire_strobe      (tile_fire_strobe[t]),
      .fire_cycles      (tile_fire_cycles[t]),
      .fire_half_period (tile_fire_half_period[t]),
      .leak_rate        (tile_leak_rate[t]),
      .cutoff           (tile_cutoff[t]),
      .over_limit       (tile_over_limit[t]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in[8*t +: 8]),
      .scan_out         (scan_out[8*t +: 8])
    );
  end

  assign rx_out_data  = rx_data[8];
  assign rx_out_valid = rx_valid[8];
  assign scan_out[71:64] = '0;

endmodule
