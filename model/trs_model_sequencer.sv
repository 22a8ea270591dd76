// ============================================================================
// trs_model_sequencer.sv : schedule, repeats and burst shortening model
// ============================================================================

module trs_model_sequencer;

  import trs_model_pkg::*;

  // Strobe spacing at an entry change, and from the trig_in sampling edge,
  // with the SRAM free
  localparam int RELOAD_MIN   = RELOAD_WORDS + 2;
  localparam int RELOAD_MAX   = RELOAD_WORDS + 10;
  // Report changes this close to a therapy strobe fall in either window
  localparam int REPORT_GUARD = 4;

  logic [31:0] words [2*SCHEDULE_ENTRIES];

  bit              running;
  int unsigned     entry_index;
  int unsigned     repeat_index;
  int unsigned     shift;
  bit              window;
  schedule_entry_t current;
  longint          earliest;
  longint          latest;
  longint          last_therapy;
  longint          report_change;
  bit              report_level;
  bit              ambiguous;
  int unsigned     fire_count;
  int unsigned     burst_cycles;
  int unsigned     sent_log [$];

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic reset_state();
    running       = 1'b0;
    entry_index   = 0;
    repeat_index  = 0;
    shift         = 0;
    window        = 1'b0;
    earliest      = 0;
    latest        = 0;
    last_therapy  = -1000;
    report_change = -1000;
    report_level  = 1'b0;
    ambiguous     = 1'b0;
    fire_count    = 0;
    burst_cycles  = 0;
    sent_log.delete();
  endtask

  initial begin
    foreach (words[k])
      words[k] = '0;
    reset_state();
  end

  function automatic schedule_entry_t entry(int unsigned index);
    return schedule_decode(words[2*index], words[2*index + 1]);
  endfunction

  // --------------------------------------------------------------------------
  // Start on trig_in
  // --------------------------------------------------------------------------

  task automatic start(longint edge_index, output int unsigned pattern);
    running      = 1'b1;
    entry_index  = 0;
    repeat_index = 0;
    shift        = 0;
    window       = report_level;
    current      = entry(0);
    pattern      = current.pattern;
    earliest     = edge_index + RELOAD_MIN;
    latest       = edge_index + RELOAD_MAX;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Over-limit report at the sequencer input
  // --------------------------------------------------------------------------

  task automatic report(longint edge_index, bit level);
    if (level != report_level) begin
      report_change = edge_index;
      if (edge_index - last_therapy <= REPORT_GUARD)
        ambiguous = 1'b1;
    end
    report_level = level;
    if (level)
      window = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Fire strobe seen on trig_out
  // --------------------------------------------------------------------------

  // Returns the firing parameters of this strobe and, when it was the entry's
  // last repeat, the pattern whose reload follows.
  task automatic strobe(longint edge_index, int unsigned last_entry,
                        output bit in_time, output int unsigned cycles,
                        output int unsigned half_period, output bit reload,
                        output int unsigned next_pattern);
    in_time     = running && edge_index >= earliest && edge_index <= latest;
    half_period = current.half_period;
    cycles      = current.cycles;

    if (current.therapy) begin
      if (edge_index - report_change <= REPORT_GUARD)
        ambiguous = 1'b1;
      shift        = window ? ((shift < MAX_SHIFT) ? shift + 1 : MAX_SHIFT) : 0;
      window       = 1'b0;
      cycles       = shortened_cycles(current.cycles, shift);
      burst_cycles = cycles;
      last_therapy = edge_index;
    end
    fire_count++;
    sent_log.push_back(cycles);

    reload       = 1'b0;
    next_pattern = current.pattern;
    repeat_index++;
    if (repeat_index > current.repeats) begin
      repeat_index = 0;
      entry_index  = (entry_index >= last_entry) ? 0 : entry_index + 1;
      reload       = 1'b1;
      earliest     = edge_index + ((current.interval > RELOAD_MIN) ? current.interval : RELOAD_MIN);
      latest       = edge_index + ((current.interval > RELOAD_MAX) ? current.interval : RELOAD_MAX);
      current      = entry(entry_index);
      next_pattern = current.pattern;
    end
    else begin
      earliest = edge_index + ((current.interval == 0) ? 1 : current.interval);
      latest   = earliest;
    end
  endtask

endmodule
