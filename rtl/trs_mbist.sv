// ============================================================================
// trs_mbist.sv : March C- memory BIST with per-bit fail maps
// ============================================================================

module trs_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          sequencer_idle,
  input  logic          reload_idle,
  output logic          active,
  output logic          sram_ce,
  output logic          sram_we,
  output logic [7:0]    sram_address,
  output logic          sram_bit,
  input  logic [1023:0] sram_rdata,
  output logic          busy,
  output logic          done,
  output logic          refused,
  output logic          fail,
  output logic          finish,
  input  logic [6:0]    read_address,
  output logic [31:0]   read_data
);

  // The last read reaches the fail map four edges after it enters the SRAM.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t       state_q;
  logic [2:0]   element_q;
  logic [7:0]   address_q;
  logic         phase_q;
  logic [2:0]   drain_q;
  logic         done_q;
  logic         refused_q;

  logic [2:0]   read_pipe_q;
  logic [2:0]   expect_pipe_q;
  logic [7:0]   address_pipe_q [3];
  logic [127:0] mismatch_q     [8];
  logic         compare_expect_q;
  logic [7:0]   compare_address_q;
  logic [127:0] fail_map_q     [8];
  logic [7:0]   first_valid_q;
  logic [7:0]   first_address_q [8];
  logic [7:0]   first_expect_q;
  logic [31:0]  read_data_q;

  logic         accept;
  logic         clear;
  logic         paired;
  logic         descending;
  logic         op_read;
  logic         op_write;
  logic         read_expect;
  logic         write_bit;
  logic         step;
  logic         element_end;
  logic         next_descending;
  logic [2:0]   read_macro;
  logic [3:0]   read_word;

  // ---------------------------------------------------------------------------
  // Start and status
  // ---------------------------------------------------------------------------

  assign accept = start && sequencer_idle && reload_idle && (state_q == IDLE);
  assign clear  = !rst_n || accept;
  assign finish = (state_q == DRAIN) && (drain_q == DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (accept) begin
        done_q    <= 1'b0;
        refused_q <= 1'b0;
      end else if (start) begin
        refused_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (step && element_end && (element_q == 3'd5)) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          if (finish) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign paired          = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);
  assign op_read         = (element_q != 3'd0) && !phase_q;
  assign op_write        = (element_q == 3'd0) || (paired && phase_q);
  assign read_expect     = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_bit       = (element_q == 3'd1) || (element_q == 3'd3);
  assign step            = !paired || phase_q;
  assign element_end     = descending ? (address_q == 8'h00) : (address_q == 8'hFF);

  always_ff @(posedge clk) begin
    if (state_q != RUN) begin
      element_q <= '0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else begin
      phase_q <= paired && !phase_q;
      if (step && element_end) begin
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? 8'hFF : 8'h00;
      end else if (step) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != DRAIN) begin
      drain_q <= '0;
    end else begin
      drain_q <= drain_q + 3'd1;
    end
  end

  assign active       = (state_q == RUN);
  assign sram_ce      = (state_q == RUN);
  assign sram_we      = (state_q == RUN) && op_write;
  assign sram_address = address_q;
  assign sram_bit     = write_bit;

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // Stages follow the SRAM input register, the macro and the read register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], (state_q == RUN) && op_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe_q     <= {expect_pipe_q[1:0], read_expect};
    address_pipe_q[0] <= address_q;
    address_pipe_q[1] <= address_pipe_q[0];
    address_pipe_q[2] <= address_pipe_q[1];
    compare_expect_q  <= expect_pipe_q[2];
    compare_address_q <= address_pipe_q[2];
  end

  // ---------------------------------------------------------------------------
  // Compare and fail maps
  // ---------------------------------------------------------------------------

  // The compare is registered before it is ORed into the sticky map, so the
  // wide OR for the first fail starts from a flop.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    always_ff @(posedge clk) begin
      if (read_pipe_q[2]) begin
        mismatch_q[m] <= sram_rdata[128*m +: 128] ^ {128{expect_pipe_q[2]}};
      end else begin
        mismatch_q[m] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        fail_map_q[m]    <= '0;
        first_valid_q[m] <= 1'b0;
      end else begin
        fail_map_q[m] <= fail_map_q[m] | mismatch_q[m];
        if (|mismatch_q[m]) begin
          first_valid_q[m] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!first_valid_q[m] && (|mismatch_q[m])) begin
        first_address_q[m] <= compare_address_q;
        first_expect_q[m]  <= compare_expect_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result read port
  // ---------------------------------------------------------------------------

  assign read_macro = read_address[6:4];
  assign read_word  = read_address[3:0];

  always_ff @(posedge clk) begin
    case (read_word)
      4'd0, 4'd1, 4'd2, 4'd3: read_data_q <= fail_map_q[read_macro][32*read_word[1:0] +: 32];
      4'd4:                   read_data_q <= {first_valid_q[read_macro], 23'd0, first_address_q[read_macro] & {8{first_valid_q[read_macro]}}};
      4'd5:                   read_data_q <= {32{first_expect_q[read_macro] && first_valid_q[read_macro]}};
      default:                read_data_q <= '0;
    endcase
  end

  assign read_data = read_data_q;
  assign busy      = (state_q != IDLE);
  assign done      = done_q;
  assign refused   = refused_q;
  assign fail      = |first_valid_q;

endmodule
