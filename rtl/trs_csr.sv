// ============================================================================
// trs_csr.sv : register file and access decode
// ============================================================================

module trs_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  // Bits 15:12 and 7:6 belong to no field of CTRL or CMD.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] control_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_grant,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        table_request,
  input  logic        table_grant,
  input  logic        table_done,
  input  logic [31:0] table_rdata,
  output logic        sched_write,
  input  logic [31:0] sched_rdata,
  output logic        arm,
  output logic [4:0]  last_entry,
  output logic [3:0]  leak_rate,
  input  logic        running,
  input  logic        reload_busy,
  input  logic        over_limit,
  input  logic        ilk_in,
  input  logic        ilk_latched,
  input  logic [15:0] ilk_count,
  output logic        ilk_clear,
  input  logic [31:0] fire_count,
  input  logic [9:0]  burst_cycles,
  input  logic [8:0]  reload_words,
  input  logic [8:0]  reload_cycles,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        bist_fail,
  input  logic        bist_finish,
  input  logic [31:0] bist_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [2:0] CTRL          = 3'd0;
  localparam logic [2:0] CMD           = 3'd1;
  localparam logic [2:0] STATUS        = 3'd2;
  localparam logic [2:0] RELOAD_WORDS  = 3'd3;
  localparam logic [2:0] RELOAD_CYCLES = 3'd4;
  localparam logic [2:0] FIRE_COUNT    = 3'd5;
  localparam logic [2:0] BURST_CYCLES  = 3'd6;

  logic        is_table;
  logic        is_sched;
  logic        is_control;
  logic        is_bist;
  logic [2:0]  control_word;

  logic        op_q;
  logic        arm_q;
  logic [4:0]  last_entry_q;
  logic [3:0]  leak_rate_q;
  logic [31:0] control_rdata_q;

  logic        register_write;
  logic        command_write;
  logic        quote_current;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign is_table     = (access_address[15:13] == 3'b000);
  assign is_sched     = (access_address[15:6] == 10'h080);
  assign is_control   = (access_address[15:3] == 13'h0600);
  assign is_bist      = (access_address[15:7] == 9'h062);
  assign control_word = access_address[2:0];

  // ---------------------------------------------------------------------------
  // Access sequencing
  // ---------------------------------------------------------------------------

  // Register accesses are granted at once and complete one cycle later. Table
  // accesses wait for the table port, which reports its own completion.
  assign table_request = access_request && is_table;
  assign access_grant  = is_table ? table_grant : access_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= 1'b0;
    end else begin
      op_q <= access_grant && !is_table;
    end
  end

  assign access_done    = op_q || table_done;
  assign register_write = op_q && access_write;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  // A BIST finish in the same cycle as a CTRL write still clears ARM, because
  // the tables then hold test data whatever the write asked for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q        <= 1'b0;
      last_entry_q <= '0;
      leak_rate_q  <= '0;
    end else begin
      if (register_write && is_control && (control_word == CTRL)) begin
        arm_q        <= control_wdata[0];
        last_entry_q <= control_wdata[5:1];
        leak_rate_q  <= control_wdata[11:8];
      end
      if (bist_finish) begin
        arm_q <= 1'b0;
      end
    end
  end

  assign sched_write   = register_write && is_sched;
  assign command_write = register_write && is_control && (control_word == CMD);
  assign bist_start    = command_write && control_wdata[0];

  // A clear acts only while its quote of ILK_COUNT is still current
  assign quote_current = (control_wdata[31:16] == ilk_count);
  assign ilk_clear     = command_write && control_wdata[1] && quote_current;

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  assign ctrl_value   = {20'd0, leak_rate_q, 2'd0, last_entry_q, arm_q};
  assign status_value = {ilk_count, 7'd0, ilk_latched, ilk_in, over_limit, bist_fail, bist_refused, bist_done, bist_busy, reload_busy, running};

  always_ff @(posedge clk) begin
    case (control_word)
      CTRL:          control_rdata_q <= ctrl_value;
      STATUS:        control_rdata_q <= status_value;
      RELOAD_WORDS:  control_rdata_q <= {23'd0, reload_words};
      RELOAD_CYCLES: control_rdata_q <= {23'd0, reload_cycles};
      FIRE_COUNT:    control_rdata_q <= fire_count;
      BURST_CYCLES:  control_rdata_q <= {22'd0, burst_cycles};
      default:       control_rdata_q <= '0;
    endcase
  end

  always_comb begin
    if (is_table) begin
      access_rdata = table_rdata;
    end else if (is_sched) begin
      access_rdata = sched_rdata;
    end else if (is_control) begin
      access_rdata = control_rdata_q;
    end else if (is_bist) begin
      access_rdata = bist_rdata;
    end else begin
      access_rdata = '0;
    end
  end

  assign arm        = arm_q;
  assign last_entry = last_entry_q;
  assign leak_rate  = leak_rate_q;

endmodule
