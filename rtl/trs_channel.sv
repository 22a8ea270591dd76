// ============================================================================
// trs_channel.sv : element channel with pulse generator
// ============================================================================

module trs_channel (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        active_clk,
  input  logic        reset,
  input  logic        fire,
  input  logic        cutoff,
  input  logic        leak_tick,
  input  logic [9:0]  last_period,
  input  logic [7:0]  last_position,
  input  logic        empty_firing,
  input  logic [31:0] shadow_data,
  output logic [1:0]  drive,
  output logic        cut
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    PULSE = 2'd2
  } state_t;

  localparam logic [1:0] DRIVE_IDLE     = 2'b00;
  localparam logic [1:0] DRIVE_POSITIVE = 2'b01;
  localparam logic [1:0] DRIVE_NEGATIVE = 2'b10;

  state_t      state;
  logic [31:0] shadow;
  logic [7:0]  width;
  logic [7:0]  allowance;
  logic [15:0] delay_count;
  logic        delay_zero;
  logic [7:0]  half_left;
  logic [7:0]  on_left;
  logic [9:0]  periods_left;
  logic        polarity;
  logic [1:0]  pulse_drive;
  logic [15:0] acc;

  // ---------------------------------------------------------------------------
  // Shadow and active entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_data;
  end

  always_ff @(posedge active_clk) begin
    width     <= shadow[23:16];
    allowance <= shadow[31:24];
  end

  // ---------------------------------------------------------------------------
  // Delay counter
  // ---------------------------------------------------------------------------

  // The zero flag is registered one count ahead, so the start decision does
  // not wait for a 16-bit zero detect behind the decrementer. There is no
  // reset because every fire loads the count and only WAIT reads it.
  always_ff @(posedge clk) begin
    if (fire) begin
      delay_count <= shadow[15:0];
      delay_zero  <= (shadow[15:0] == 16'd0);
    end else if (state == WAIT) begin
      delay_count <= delay_count - 16'd1;
      delay_zero  <= (delay_count == 16'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  wire start      = (state == WAIT) && delay_zero;
  wire empty      = empty_firing || (width == 8'd0);
  wire half_end   = (half_left == 8'd0);
  wire on_next    = (on_left != 8'd0);
  wire firing_end = half_end && polarity && (periods_left == 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (fire) begin
      state <= WAIT;
    end else if (start && empty) begin
      state <= IDLE;
    end else if (start) begin
      state <= PULSE;
    end else if ((state == PULSE) && firing_end) begin
      state <= IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse generator
  // ---------------------------------------------------------------------------

  // The counters hold what is left after the cycle now in the drive register,
  // so every decision below is a zero detect and no width or half-period
  // magnitude compare sits in the loop.
  // No reset: every counter is loaded at the start of a pulse train and read
  // only in PULSE, which the reset leaves.
  always_ff @(posedge clk) begin
    if (start) begin
      polarity     <= 1'b0;
      half_left    <= last_position;
      on_left      <= width - 8'd1;
      periods_left <= last_period;
    end else if (state == PULSE) begin
      if (half_end) begin
        polarity  <= ~polarity;
        half_left <= last_position;
        on_left   <= width - 8'd1;
        if (polarity) begin
          periods_left <= periods_left - 10'd1;
        end
      end else begin
        half_left <= half_left - 8'd1;
        if (on_next) begin
          on_left <= on_left - 8'd1;
        end
      end
    end
  end

  always_comb begin
    pulse_drive = DRIVE_IDLE;
    if (start) begin
      if (!empty) begin
        pulse_drive = DRIVE_POSITIVE;
      end
    end else if (state == PULSE) begin
      if (half_end) begin
        if (!firing_end) begin
          pulse_drive = polarity ? DRIVE_POSITIVE : DRIVE_NEGATIVE;
        end
      end else if (on_next) begin
        pulse_drive = polarity ? DRIVE_NEGATIVE : DRIVE_POSITIVE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drive register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || cut || cutoff) begin
      drive <= DRIVE_IDLE;
    end else begin
      drive <= pulse_drive;
    end
  end

  // ---------------------------------------------------------------------------
  // Leaky accumulator and cut
  // ---------------------------------------------------------------------------

  wire driving  = (drive != DRIVE_IDLE);
  wire acc_zero = (acc == 16'd0);
  wire acc_full = (acc == 16'hFFFF);
  wire leak     = leak_tick && !acc_zero;
  wire over     = (acc > {allowance, 8'h00});

  always_ff @(posedge clk) begin
    if (reset) begin
      acc <= '0;
    end else if (driving && !leak && !acc_full) begin
      acc <= acc + 16'd1;
    end else if (!driving && leak) begin
      acc <= acc - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut <= 1'b0;
    end else if (over) begin
      cut <= 1'b1;
    end else if (acc_zero) begin
      cut <= 1'b0;
    end
  end

endmodule
