// ============================================================================
// trs_sequencer.sv : schedule store and fire strobe sequencer
// ============================================================================

module trs_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arm,
  input  logic [4:0]  last_entry,
  input  logic        bist_busy,
  input  logic        trig_in,
  input  logic        over_limit_west,
  input  logic        over_limit_east,
  input  logic        sched_write,
  input  logic [5:0]  sched_address,
  input  logic [29:0] sched_wdata,
  output logic [31:0] sched_rdata,
  output logic        reload_start,
  output logic [2:0]  reload_pattern,
  input  logic        reload_done,
  output logic        fire_strobe,
  output logic [9:0]  fire_cycles,
  output logic [7:0]  fire_half_period,
  output logic        running,
  output logic        over_limit,
  output logic [31:0] fire_count,
  output logic [9:0]  burst_cycles
);

  localparam logic [3:0] SHIFT_LIMIT = 4'd10;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SELECT = 2'd1,
    LOAD   = 2'd2,
    FIRE   = 2'd3
  } state_t;

  logic [29:0]  entry_word0 [32];
  logic [23:0]  entry_word1 [32];
  logic [31:0]  sched_rdata_q;

  state_t       state_q;
  logic [4:0]   entry_index_q;
  logic [7:0]   repeat_q;
  logic         reload_pending_q;
  logic         stop_pending_q;
  logic         strobe_q;
  logic [23:0]  wait_q;
  logic         interval_done_q;
  logic [3:0]   shift_q;
  logic         window_q;
  logic [9:0]   shortened_q;
  logic [9:0]   fire_cycles_q;
  logic [7:0]   fire_half_period_q;
  logic [31:0]  fire_count_q;
  logic [9:0]   burst_cycles_q;
  logic         trigger_q;
  logic         trigger_prev_q;
  logic         over_limit_q;

  logic [2:0]   entry_pattern_q;
  logic         entry_therapy_q;
  logic [9:0]   entry_cycles_q;
  logic [7:0]   entry_half_period_q;
  logic [7:0]   entry_repeats_q;
  logic [23:0]  entry_interval_q;

  logic         trigger_rise;
  logic         start;
  logic         stop;
  logic         fire;
  logic         last_repeat;
  logic         report_seen;
  logic [3:0]   shift_up;
  logic [9:0]   cycles_shifted;

  // ---------------------------------------------------------------------------
  // Schedule store
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 32; k++) begin : g_entry
    logic        word0_clk;
    logic        word1_clk;
    logic [29:0] word0_q;
    logic [23:0] word1_q;

    trs_clock_gate u_word0_gate (
      .clk         (clk),
      .enable      (sched_write && (sched_address == 6'(2*k))),
      .test_enable (scan_en),
      .clk_gated   (word0_clk)
    );

    trs_clock_gate u_word1_gate (
      .clk         (clk),
      .enable      (sched_write && (sched_address == 6'(2*k+1))),
      .test_enable (scan_en),
      .clk_gated   (word1_clk)
    );

    always_ff @(posedge word0_clk) begin
      word0_q <= sched_wdata;
    end

    always_ff @(posedge word1_clk) begin
      word1_q <= sched_wdata[23:0];
    end

    assign entry_word0[k] = word0_q;
    assign entry_word1[k] = word1_q;
  end

  always_ff @(posedge clk) begin
    if (sched_address[0]) begin
      sched_rdata_q <= {8'h00, entry_word1[sched_address[5:1]]};
    end else begin
      sched_rdata_q <= {2'b00, entry_word0[sched_address[5:1]]};
    end
  end

  assign sched_rdata = sched_rdata_q;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_q      <= 1'b0;
      trigger_prev_q <= 1'b0;
      over_limit_q   <= 1'b0;
    end else begin
      trigger_q      <= trig_in;
      trigger_prev_q <= trigger_q;
      over_limit_q   <= over_limit_west || over_limit_east;
    end
  end

  assign trigger_rise = trigger_q && !trigger_prev_q;

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------

  // The selected entry is registered, so the 32-way mux ends in a flop.
  always_ff @(posedge clk) begin
    if (state_q == SELECT) begin
      entry_pattern_q     <= entry_word0[entry_index_q][2:0];
      entry_therapy_q     <= entry_word0[entry_index_q][3];
      entry_cycles_q      <= entry_word0[entry_index_q][13:4];
      entry_half_period_q <= entry_word0[entry_index_q][21:14];
      entry_repeats_q     <= entry_word0[entry_index_q][29:22];
      entry_interval_q    <= entry_word1[entry_index_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // A strobe is never issued in the cycle after another one. This keeps the
  // precomputed shortened count current and sets the minimum spacing to 2.
  // An ARM clear seen while the sequencer runs is held until it is idle, so a
  // clear during a reload still stops it when ARM is set again before the end.
  assign start       = (state_q == IDLE) && arm && trigger_rise && !bist_busy;
  assign stop        = (!arm || stop_pending_q) && !reload_pending_q;
  assign last_repeat = (repeat_q == entry_repeats_q);
  assign fire        = (state_q == FIRE) && arm && !stop_pending_q && interval_done_q && !reload_pending_q && !strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending_q <= 1'b0;
    end else if (state_q == IDLE) begin
      stop_pending_q <= 1'b0;
    end else if (!arm) begin
      stop_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          if (stop) begin
            state_q <= IDLE;
          end else begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          if (stop) begin
            state_q <= IDLE;
          end else begin
            state_q <= FIRE;
          end
        end
        default: begin
          if (stop) begin
            state_q <= IDLE;
          end else if (fire && last_repeat) begin
            state_q <= SELECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_index_q <= '0;
      repeat_q      <= '0;
    end else begin
      if (start) begin
        entry_index_q <= '0;
      end else if (fire && last_repeat) begin
        entry_index_q <= (entry_index_q >= last_entry) ? 5'd0 : entry_index_q + 5'd1;
      end

      if (state_q == LOAD) begin
        repeat_q <= '0;
      end else if (fire) begin
        repeat_q <= repeat_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reload request
  // ---------------------------------------------------------------------------

  // The reload engine reports its last address one cycle after it enters the
  // SRAM, so the strobe comes at least two cycles after that address.
  assign reload_start   = (state_q == LOAD) && arm;
  assign reload_pattern = entry_pattern_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending_q <= 1'b0;
    end else if (reload_start) begin
      reload_pending_q <= 1'b1;
    end else if (reload_done) begin
      reload_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Interval counter
  // ---------------------------------------------------------------------------

  // The counter is loaded with interval - 1 at a strobe and the done flag is
  // sticky, so an interval of 0 or 1 does not wrap the counter into a wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q          <= '0;
      interval_done_q <= 1'b0;
    end else if (start) begin
      interval_done_q <= 1'b1;
    end else if (fire) begin
      wait_q          <= entry_interval_q - 24'd1;
      interval_done_q <= (entry_interval_q[23:1] == 23'd0);
    end else if (!interval_done_q) begin
      wait_q          <= wait_q - 24'd1;
      interval_done_q <= (wait_q[23:1] == 23'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Therapy shortening
  // ---------------------------------------------------------------------------

  assign shift_up       = (shift_q == SHIFT_LIMIT) ? SHIFT_LIMIT : shift_q + 4'd1;
  assign cycles_shifted = entry_cycles_q >> shift_up;
  assign report_seen    = window_q || over_limit_q;

  always_ff @(posedge clk) begin
    if (entry_cycles_q == 10'd0) begin
      shortened_q <= 10'd0;
    end else if (cycles_shifted == 10'd0) begin
      shortened_q <= 10'd1;
    end else begin
      shortened_q <= cycles_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q        <= '0;
      window_q       <= 1'b0;
      burst_cycles_q <= '0;
    end else if (start) begin
      shift_q        <= '0;
      window_q       <= 1'b0;
    end else if (fire && entry_therapy_q) begin
      shift_q        <= report_seen ? shift_up : 4'd0;
      window_q       <= 1'b0;
      burst_cycles_q <= report_seen ? shortened_q : entry_cycles_q;
    end else begin
      window_q       <= report_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Fire strobe
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q     <= 1'b0;
      fire_count_q <= '0;
    end else begin
      strobe_q     <= fire;
      fire_count_q <= fire_count_q + {31'd0, fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      fire_cycles_q      <= (entry_therapy_q && report_seen) ? shortened_q : entry_cycles_q;
      fire_half_period_q <= entry_half_period_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fire_strobe      = strobe_q;
  assign fire_cycles      = fire_cycles_q;
  assign fire_half_period = fire_half_period_q;
  assign running          = (state_q != IDLE);
  assign over_limit       = over_limit_q;
  assign fire_count       = fire_count_q;
  assign burst_cycles     = burst_cycles_q;

endmodule
