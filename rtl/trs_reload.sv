// ============================================================================
// trs_reload.sv : shadow reload engine, one word per cycle
// ============================================================================

module trs_reload #(
  parameter int CHANNELS = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [2:0]    pattern,
  output logic          request,
  output logic [2:0]    active_pattern,
  input  logic          grant,
  output logic          read,
  output logic [7:0]    address,
  output logic          done,
  output logic          busy,
  input  logic [1023:0] sram_rdata,
  output logic [127:0]  reload_data,
  output logic [7:0]    reload_valid,
  output logic [4:0]    reload_index,
  output logic [8:0]    reload_words,
  output logic [8:0]    reload_cycles
);

  localparam logic [4:0] LAST_GROUP = 5'(CHANNELS / 4 - 1);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RUN     = 2'd2
  } state_t;

  state_t      state_q;
  logic [2:0]  pattern_q;
  logic [7:0]  word_q;
  logic [2:0]  tile_q;
  logic [4:0]  group_q;
  logic [8:0]  cycle_q;
  logic        done_q;
  logic [8:0]  words_q;
  logic [8:0]  cycles_q;

  logic [1:0]  valid_pipe_q;
  logic [2:0]  tile_pipe_q  [2];
  logic [4:0]  group_pipe_q [2];
  logic [7:0]  reload_valid_q;
  logic [4:0]  reload_index_q;

  logic        last_word;

  // ---------------------------------------------------------------------------
  // Address sequence
  // ---------------------------------------------------------------------------

  // Tile and group are counted alongside the word address, so no division by
  // CHANNELS / 4 appears for a size that is not a power of two.
  assign last_word = (tile_q == 3'd7) && (group_q == LAST_GROUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (grant) begin
            state_q <= RUN;
          end
        end
        default: begin
          if (last_word) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pattern_q <= pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != RUN) begin
      word_q  <= '0;
      tile_q  <= '0;
      group_q <= '0;
      cycle_q <= '0;
    end else begin
      word_q  <= word_q + 8'd1;
      cycle_q <= cycle_q + 9'd1;
      if (group_q == LAST_GROUP) begin
        group_q <= '0;
        tile_q  <= tile_q + 3'd1;
      end else begin
        group_q <= group_q + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reload statistics
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_q  <= '0;
      cycles_q <= '0;
    end else if (state_q == RUN && last_word) begin
      words_q  <= {1'b0, word_q} + 9'd1;
      cycles_q <= cycle_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and index pipeline
  // ---------------------------------------------------------------------------

  // Two stages match the SRAM input register and the macro, so the per-tile
  // valid lands in the same edge as the read data register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe_q   <= '0;
      reload_valid_q <= '0;
    end else begin
      valid_pipe_q   <= {valid_pipe_q[0], read};
      reload_valid_q <= valid_pipe_q[1] ? (8'd1 << tile_pipe_q[1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    tile_pipe_q[0]  <= tile_q;
    tile_pipe_q[1]  <= tile_pipe_q[0];
    group_pipe_q[0] <= group_q;
    group_pipe_q[1] <= group_pipe_q[0];
    reload_index_q  <= group_pipe_q[1];
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign request        = (state_q == REQUEST);
  assign active_pattern = pattern_q;
  assign read           = (state_q == RUN);
  assign address        = word_q;
  assign done           = done_q;
  assign busy           = (state_q != IDLE);
  assign reload_data    = sram_rdata[128*pattern_q +: 128];
  assign reload_valid   = reload_valid_q;
  assign reload_index   = reload_index_q;
  assign reload_words   = words_q;
  assign reload_cycles  = cycles_q;

endmodule
