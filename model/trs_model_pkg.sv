// ============================================================================
// trs_model_pkg.sv : reference model sizes, fields and register map
// ============================================================================

package trs_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CHANNELS         = 128;
  localparam int TILES            = 8;
  localparam int ELEMENTS         = TILES * CHANNELS;
  localparam int PATTERNS         = 8;
  localparam int PATTERN_ENTRIES  = 1024;
  localparam int RELOAD_WORDS     = 2 * CHANNELS;
  localparam int SCHEDULE_ENTRIES = 32;
  localparam int SRAM_WORDS       = 256;
  localparam int RX_BITS          = 256;
  localparam int MAX_SHIFT        = 10;

  // --------------------------------------------------------------------------
  // Pipeline depths in clk edges
  // --------------------------------------------------------------------------

  // Fire strobe register (edge F) to channel load (edge F + 4)
  localparam int FIRE_TO_LOAD     = 4;
  // Channel load to the first drv_out edge, less the delay: drive register
  // and drive bank
  localparam int DRIVE_STAGES     = 2;
  // Registered ilk_in (edge I) to cluster cutoff register (edge I + 3)
  localparam int CUTOFF_TO_CLUSTER = 3;
  // Edges of interlock history kept for STATUS snapshots
  localparam int INTERLOCK_HISTORY = 4096;
  // Channel cut register to the sequencer input register: cluster OR, tile
  // output, collection, station OR, sequencer input
  localparam int REPORT_TO_SEQUENCER = 5;
  // First clk edge after the rst_n release to the edge at which the channels
  // act on prescaler count 0: synchronizer (R = that edge + 1), prescaler
  // counting from R + 4, then the cluster tick register
  localparam int RELEASE_TO_LEAK = 6;
  // Receive bus, one register per tile
  localparam int RX_STAGES        = TILES;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_TABLE         = 16'h0000;
  localparam logic [15:0] ADDR_SCHEDULE      = 16'h2000;
  localparam logic [15:0] ADDR_CTRL          = 16'h3000;
  localparam logic [15:0] ADDR_CMD           = 16'h3001;
  localparam logic [15:0] ADDR_STATUS        = 16'h3002;
  localparam logic [15:0] ADDR_RELOAD_WORDS  = 16'h3003;
  localparam logic [15:0] ADDR_RELOAD_CYCLES = 16'h3004;
  localparam logic [15:0] ADDR_FIRE_COUNT    = 16'h3005;
  localparam logic [15:0] ADDR_BURST_CYCLES  = 16'h3006;
  localparam logic [15:0] ADDR_BIST_RESULT   = 16'h3100;

  localparam logic [31:0] CTRL_MASK          = 32'h0000_0F3F;
  localparam logic [31:0] SCHEDULE_WORD0_MASK = 32'h3FFF_FFFF;
  localparam logic [31:0] SCHEDULE_WORD1_MASK = 32'h00FF_FFFF;

  // STATUS bits
  localparam int STATUS_RUNNING      = 0;
  localparam int STATUS_RELOAD_BUSY  = 1;
  localparam int STATUS_BIST_BUSY    = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_REFUSED = 4;
  localparam int STATUS_BIST_FAIL    = 5;
  localparam int STATUS_OVER_LIMIT   = 6;
  localparam int STATUS_ILK_IN       = 7;
  localparam int STATUS_ILK_LATCHED  = 8;
  localparam int STATUS_ILK_COUNT    = 16;

  // CMD fields
  localparam int CMD_BIST_START      = 0;
  localparam int CMD_ILK_CLEAR       = 1;
  localparam int CMD_ILK_QUOTE       = 16;

  // --------------------------------------------------------------------------
  // Pattern entry and schedule fields
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  allowance;
    logic [7:0]  width;
    logic [15:0] delay;
  } pattern_entry_t;

  typedef struct {
    int unsigned pattern;
    bit          therapy;
    int unsigned cycles;
    int unsigned half_period;
    int unsigned repeats;
    int unsigned interval;
  } schedule_entry_t;

  function automatic logic [31:0] entry_word(int unsigned delay, int unsigned width, int unsigned allowance);
    pattern_entry_t entry;
    entry.delay     = delay[15:0];
    entry.width     = width[7:0];
    entry.allowance = allowance[7:0];
    return entry;
  endfunction

  function automatic logic [31:0] schedule_word0(schedule_entry_t entry);
    logic [31:0] word;
    word        = '0;
    word[2:0]   = entry.pattern[2:0];
    word[3]     = entry.therapy;
    word[13:4]  = entry.cycles[9:0];
    word[21:14] = entry.half_period[7:0];
    word[29:22] = entry.repeats[7:0];
    return word;
  endfunction

  function automatic logic [31:0] schedule_word1(schedule_entry_t entry);
    return {8'h00, entry.interval[23:0]};
  endfunction

  function automatic schedule_entry_t schedule_decode(logic [31:0] word0, logic [31:0] word1);
    schedule_entry_t entry;
    entry.pattern     = word0[2:0];
    entry.therapy     = word0[3];
    entry.cycles      = word0[13:4];
    entry.half_period = word0[21:14];
    entry.repeats     = word0[29:22];
    entry.interval    = word1[23:0];
    return entry;
  endfunction

  function automatic logic [15:0] table_address(int unsigned pattern, int unsigned entry);
    return ADDR_TABLE | 16'(pattern << 10) | 16'(entry);
  endfunction

  // Cycle count sent with a therapy strobe after shortening
  function automatic int unsigned shortened_cycles(int unsigned cycles, int unsigned shift);
    int unsigned halved;
    if (cycles == 0)
      return 0;
    halved = cycles >> shift;
    return (halved == 0) ? 1 : halved;
  endfunction

  // Drive register value k edges into a firing of span 2*H*N
  function automatic logic [1:0] drive_phase(longint k, int unsigned width, int unsigned half_period,
                                             int unsigned cycles);
    longint period;
    longint position;
    int unsigned on_cycles;
    if (width == 0 || half_period == 0 || cycles == 0)
      return 2'b00;
    period = 2 * half_period;
    if (k < 0 || k >= period * cycles)
      return 2'b00;
    position  = k % period;
    on_cycles = (width < half_period) ? width : half_period;
    if (position < half_period)
      return (position < on_cycles) ? 2'b01 : 2'b00;
    return (position - half_period < on_cycles) ? 2'b10 : 2'b00;
  endfunction

endpackage
