// ============================================================================
// trs_csr_bridge.sv : register port handshake between reg_clk and clk
// ============================================================================

module trs_csr_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_grant,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    RUN  = 2'd2,
    ACK  = 2'd3
  } state_t;

  logic        request_level_q;
  logic [1:0]  rest_count_q;
  logic        held_q;
  logic        csr_ack_q;
  logic [31:0] csr_rdata_q;
  logic        hold_write_q;
  logic [15:0] hold_address_q;
  logic [31:0] hold_wdata_q;
  logic        ack_seen;
  logic        rested;
  logic        raise;

  state_t      state_q;
  logic        ack_level_q;
  logic        access_write_q;
  logic [15:0] access_address_q;
  logic [31:0] access_wdata_q;
  logic [31:0] rdata_q;
  logic        request_seen;

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------

  trs_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  // A new level is raised only after the old acknowledge is seen low and
  // neither the level nor a held request has been up for three cycles. The
  // clk side then has seen the fall and finished or dropped whatever it held.
  // The rest count is 0 while a request is held, so a held request cannot
  // raise the level.
  assign rested = (rest_count_q == 2'd2);
  assign raise  = !request_level_q && csr_req && !ack_seen && rested;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level_q <= 1'b0;
      rest_count_q    <= '0;
      csr_ack_q       <= 1'b0;
    end else begin
      if (request_level_q || held_q) begin
        rest_count_q <= '0;
      end else if (!rested) begin
        rest_count_q <= rest_count_q + 2'd1;
      end

      if (held_q) begin
        csr_ack_q       <= csr_req;
      end else if (!request_level_q) begin
        request_level_q <= raise;
        csr_ack_q       <= 1'b0;
      end else if (!csr_req) begin
        request_level_q <= 1'b0;
        csr_ack_q       <= 1'b0;
      end else begin
        csr_ack_q       <= ack_seen;
      end
    end
  end

  // Every reset edge loads the held flag, so it has no reset value. It keeps a
  // write already passed on that csr_req still holds, which is then
  // acknowledged after the reset without being passed on a second time. A
  // read is not held: it has no side effect, so it is taken again as new and
  // its acknowledge carries its own data.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      held_q <= csr_req && (held_q || (request_level_q && hold_write_q));
    end else begin
      held_q <= csr_req && held_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (raise) begin
      hold_write_q   <= csr_write;
      hold_address_q <= csr_addr;
      hold_wdata_q   <= csr_wdata;
    end
  end

  // Read data loads only where csr_ack rises for a request that was passed
  // on, never at a reset edge or for a held request.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && request_level_q && csr_req && ack_seen && !csr_ack_q) begin
      csr_rdata_q <= rdata_q;
    end
  end

  assign csr_ack   = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  trs_sync u_request_sync (
    .clk (clk),
    .d   (request_level_q),
    .q   (request_seen)
  );

  // A fall of the level before the grant drops the access. After the grant it
  // completes, and the acknowledge rises only if the level is still high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      ack_level_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_seen) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!request_seen) begin
            state_q <= IDLE;
          end else if (access_grant) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (access_done && request_seen) begin
            state_q     <= ACK;
            ack_level_q <= 1'b1;
          end else if (access_done) begin
            state_q     <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state_q     <= IDLE;
            ack_level_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // The hold registers have been stable since the level rose two edges ago.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_seen) begin
      access_write_q   <= hold_write_q;
      access_address_q <= hold_address_q;
      access_wdata_q   <= hold_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RUN && access_done) begin
      rdata_q <= access_rdata;
    end
  end

  assign access_request = (state_q == WAIT) && request_seen;
  assign access_write   = access_write_q;
  assign access_address = access_address_q;
  assign access_wdata   = access_wdata_q;

endmodule
