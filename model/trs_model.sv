// ============================================================================
// trs_model.sv : sequencer reference model with register map
// ============================================================================

module trs_model;

  import trs_model_pkg::*;

  trs_model_transmit  transmit  ();
  trs_model_sequencer sequencer ();
  trs_model_receive   receive   ();

  // --------------------------------------------------------------------------
  // Register state
  // --------------------------------------------------------------------------

  logic [31:0]  tables       [PATTERNS][PATTERN_ENTRIES];
  bit           table_known  [PATTERNS][PATTERN_ENTRIES];
  bit           schedule_known;
  logic [31:0]  ctrl;
  bit           reload_seen;

  // BIST results per macro
  bit           bist_done;
  bit           bist_refused;
  logic [127:0] fail_map      [PATTERNS];
  bit           first_valid   [PATTERNS];
  logic [7:0]   first_address [PATTERNS];
  bit           expected_one  [PATTERNS];

  // Bench faults, such as a firing from an entry that was never written
  int unsigned  faults;

  task automatic reset_clk_domain();
    ctrl           = '0;
    reload_seen    = 1'b0;
    bist_done      = 1'b0;
    bist_refused   = 1'b0;
    for (int m = 0; m < PATTERNS; m++) begin
      fail_map[m]      = '0;
      first_valid[m]   = 1'b0;
      first_address[m] = '0;
      expected_one[m]  = 1'b0;
    end
    transmit.leak_rate = 0;
    transmit.reset_state();
    sequencer.reset_state();
    receive.reset_state();
  endtask

  initial begin
    for (int p = 0; p < PATTERNS; p++)
      for (int e = 0; e < PATTERN_ENTRIES; e++) begin
        tables[p][e]      = '0;
        table_known[p][e] = 1'b0;
      end
    faults         = 0;
    schedule_known = 1'b0;
    reset_clk_domain();
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    if (address < ADDR_SCHEDULE) begin
      tables[address[12:10]][address[9:0]]      = data;
      table_known[address[12:10]][address[9:0]] = 1'b1;
    end
    else if (address < ADDR_SCHEDULE + 2*SCHEDULE_ENTRIES) begin
      sequencer.words[address[5:0]] = data & (address[0] ? SCHEDULE_WORD1_MASK : SCHEDULE_WORD0_MASK);
    end
    else if (address == ADDR_CTRL) begin
      ctrl               = data & CTRL_MASK;
      transmit.leak_rate = ctrl[11:8];
      if (!ctrl[0])
        sequencer.stop();
    end
  endtask

  // CMD write executed at edge W. BIST starts are given by the bench, which
  // sees whether they were accepted.
  task automatic command(longint edge_index, logic [31:0] data);
    if (data[CMD_ILK_CLEAR])
      transmit.clear_interlock(edge_index, data[CMD_ILK_QUOTE +: 16]);
  endtask

  task automatic schedule_written();
    schedule_known = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register reads: expected value and the bits that it fixes
  // --------------------------------------------------------------------------

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int unsigned macro;
    int unsigned field;
    value = '0;
    mask  = '1;
    if (address < ADDR_SCHEDULE) begin
      value = tables[address[12:10]][address[9:0]];
      if (!table_known[address[12:10]][address[9:0]])
        mask = '0;
    end
    else if (address < ADDR_SCHEDULE + 2*SCHEDULE_ENTRIES) begin
      value = sequencer.words[address[5:0]];
      if (!schedule_known)
        mask = '0;
    end
    else if (address == ADDR_CTRL)
      value = ctrl;
    else if (address == ADDR_STATUS) begin
      value[STATUS_RUNNING]      = sequencer.running;
      value[STATUS_BIST_DONE]    = bist_done;
      value[STATUS_BIST_REFUSED] = bist_refused;
      value[STATUS_BIST_FAIL]    = bist_fail();
      value[STATUS_ILK_IN]       = transmit.cutoff_pipe[0];
      value[STATUS_ILK_LATCHED]  = transmit.ilk_latched;
      value[STATUS_ILK_COUNT +: 16] = transmit.count_value(transmit.count_events);
      // busy flags, report and interlock move with traffic
      mask[STATUS_RUNNING]     = 1'b0;
      mask[STATUS_RELOAD_BUSY] = 1'b0;
      mask[STATUS_BIST_BUSY]   = 1'b0;
      mask[STATUS_OVER_LIMIT]  = 1'b0;
      mask[STATUS_ILK_IN]      = 1'b0;
      mask[STATUS_ILK_LATCHED] = 1'b0;
      mask[STATUS_ILK_COUNT +: 16] = '0;
    end
    else if (address == ADDR_RELOAD_WORDS)
      value = reload_seen ? RELOAD_WORDS : 0;
    else if (address == ADDR_RELOAD_CYCLES)
      value = reload_seen ? RELOAD_WORDS : 0;
    else if (address == ADDR_FIRE_COUNT)
      value = sequencer.fire_count;
    else if (address == ADDR_BURST_CYCLES)
      value = sequencer.burst_cycles;
    else if (address >= ADDR_BIST_RESULT && address < ADDR_BIST_RESULT + 16*PATTERNS) begin
      macro = address[6:4];
      field = address[3:0];
      case (field)
        0, 1, 2, 3: value = fail_map[macro][32*field +: 32];
        4:          value = {first_valid[macro], 23'h0, first_address[macro]};
        5:          value = expected_one[macro] ? 32'hFFFF_FFFF : 32'h0000_0000;
        default:    value = '0;
      endcase
    end
  endtask

  // The interlock fields of a STATUS read granted after one of the edges
  // first to last are fixed when they stood still over all of them
  task automatic interlock_status(longint first_edge, longint last_edge, inout logic [31:0] value,
                                  inout logic [31:0] mask);
    if (transmit.interlock_change > first_edge)
      return;
    value[STATUS_ILK_IN]      = transmit.cutoff_pipe[0];
    value[STATUS_ILK_LATCHED] = transmit.ilk_latched;
    mask[STATUS_ILK_IN]       = 1'b1;
    mask[STATUS_ILK_LATCHED]  = 1'b1;
    if (transmit.count_known) begin
      value[STATUS_ILK_COUNT +: 16] = transmit.count_value(transmit.count_events);
      mask[STATUS_ILK_COUNT +: 16]  = '1;
    end
  endtask

  function automatic bit bist_fail();
    for (int m = 0; m < PATTERNS; m++)
      if (fail_map[m] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task automatic bist_refuse();
    bist_refused = 1'b1;
  endtask

  // A March C- pass over stuck-at faults (macro, word, bit, value). Each data
  // bit is compared on its own, so a fault marks exactly its bit. A stuck 1
  // first fails the r0 of the second element, a stuck 0 the r1 of the third,
  // both at the faulty word, and the run ends with every word written 0.
  task automatic bist_complete(int count, int macros[4], int words[4], int bits[4], bit values[4]);
    bist_refused = 1'b0;
    bist_done    = 1'b1;
    ctrl[0]      = 1'b0;
    sequencer.stop();
    for (int m = 0; m < PATTERNS; m++) begin
      fail_map[m]      = '0;
      first_valid[m]   = 1'b0;
      first_address[m] = '0;
      expected_one[m]  = 1'b0;
      for (int e = 0; e < PATTERN_ENTRIES; e++) begin
        tables[m][e]      = '0;
        table_known[m][e] = 1'b1;
      end
    end
    for (int f = 0; f < count; f++) begin
      fail_map[macros[f]][bits[f]] = 1'b1;
      if (!first_valid[macros[f]] || words[f] < first_address[macros[f]]) begin
        first_valid[macros[f]]   = 1'b1;
        first_address[macros[f]] = words[f][7:0];
        expected_one[macros[f]]  = !values[f];
      end
      if (values[f])
        tables[macros[f]][4*words[f] + bits[f]/32][bits[f]%32] = 1'b1;
    end
  endtask

  // Entries under a cleared fault hold whatever the cell kept
  task automatic forget_word(int macro, int word);
    for (int l = 0; l < 4; l++)
      table_known[macro][4*word + l] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequencer events
  // --------------------------------------------------------------------------

  task automatic load_pattern(int unsigned pattern);
    for (int e = 0; e < ELEMENTS; e++) begin
      transmit.load_shadow(e, tables[pattern][e]);
      if (!table_known[pattern][e] && faults == 0) begin
        $display("model: pattern %0d entry %0d reloaded before it was written", pattern, e);
        faults++;
      end
    end
  endtask

  // trig_in rising edge sampled at this edge
  task automatic trigger(longint edge_index);
    int unsigned pattern;
    if (ctrl[0] && !sequencer.running) begin
      sequencer.start(edge_index, pattern);
      load_pattern(pattern);
    end
  endtask

  task automatic fire_strobe(longint edge_index, output bit in_time);
    int unsigned cycles;
    int unsigned half_period;
    int unsigned next_pattern;
    bit          reload;
    sequencer.strobe(edge_index, ctrl[5:1], in_time, cycles, half_period, reload, next_pattern);
    transmit.schedule_fire(edge_index, cycles, half_period);
    reload_seen = 1'b1;
    if (reload)
      load_pattern(next_pattern);
  endtask

  // A report standing after this edge counts for strobes after it, so the
  // bench passes this edge's strobe before the report
  task automatic clock_edge(longint edge_index, bit ilk_sample);
    transmit.step(edge_index, ilk_sample);
  endtask

  task automatic report_edge(longint edge_index);
    sequencer.report(edge_index, transmit.report);
  endtask

endmodule
