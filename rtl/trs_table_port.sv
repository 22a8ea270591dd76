// ============================================================================
// trs_table_port.sv : SRAM arbitration and register read-modify-write
// ============================================================================

module trs_table_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          access_request,
  input  logic          access_write,
  input  logic [2:0]    access_pattern,
  input  logic [7:0]    access_word,
  input  logic [1:0]    access_lane,
  input  logic [31:0]   access_wdata,
  output logic          access_grant,
  output logic          access_done,
  output logic [31:0]   access_rdata,
  input  logic          reload_request,
  input  logic [2:0]    reload_pattern,
  output logic          reload_grant,
  input  logic          reload_read,
  input  logic [7:0]    reload_address,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_address,
  input  logic          bist_bit,
  output logic [7:0]    sram_ce,
  output logic [7:0]    sram_we,
  output logic [63:0]   sram_address,
  output logic [1023:0] sram_wdata,
  input  logic [1023:0] sram_rdata
);

  // Stage 0 sends the read, stage 3 merges the entry into the returned word
  // and sends the write, stage 4 reports completion.
  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_q;
  logic [31:0]       access_rdata_q;
  logic              access_read_op;
  logic              access_write_op;

  logic              access_busy;
  logic              reload_owns_access;
  logic [127:0]      access_word_data;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Grants are decided in the request cycle with BIST first, then reload,
  // then the register access. A granted access runs to its end, so the
  // reload waits on a register access to its own SRAM and never the reverse.
  assign access_busy        = |stage_q[3:0];
  assign reload_owns_access = (reload_request || reload_read) && (reload_pattern == access_pattern);
  assign access_grant       = access_request && !access_busy && !bist_active && !reload_owns_access;
  assign reload_grant       = reload_request && !bist_active && !(access_busy && (access_pattern == reload_pattern));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], access_grant};
    end
  end

  // ---------------------------------------------------------------------------
  // Register read data
  // ---------------------------------------------------------------------------

  assign access_word_data = sram_rdata[128*access_pattern +: 128];

  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      access_rdata_q <= access_word_data[32*access_lane +: 32];
    end
  end

  assign access_rdata    = access_rdata_q;
  assign access_done     = stage_q[4];
  assign access_read_op  = stage_q[0];
  assign access_write_op = stage_q[3] && access_write;

  // ---------------------------------------------------------------------------
  // SRAM input selection
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 8; m++) begin : g_sram
    logic         reload_owns;
    logic         access_owns;
    logic [127:0] merged;

    assign reload_owns = reload_read && (reload_pattern == 3'(m));
    assign access_owns = (access_pattern == 3'(m));

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign merged[32*l +: 32] = (access_lane == 2'(l)) ? access_wdata : sram_rdata[128*m + 32*l +: 32];
    end

    always_comb begin
      if (bist_active) begin
        sram_ce[m]               = bist_ce;
        sram_we[m]               = bist_we;
        sram_address[8*m +: 8]   = bist_address;
        sram_wdata[128*m +: 128] = {128{bist_bit}};
      end else if (reload_owns) begin
        sram_ce[m]               = 1'b1;
        sram_we[m]               = 1'b0;
        sram_address[8*m +: 8]   = reload_address;
        sram_wdata[128*m +: 128] = merged;
      end else begin
        sram_ce[m]               = access_owns && (access_read_op || access_write_op);
        sram_we[m]               = access_owns && access_write_op;
        sram_address[8*m +: 8]   = access_word;
        sram_wdata[128*m +: 128] = merged;
      end
    end
  end

endmodule
