// ============================================================================
// trs_model_transmit.sv : element channels, accumulators and drive bank model
// ============================================================================

module trs_model_transmit;

  import trs_model_pkg::*;

  localparam longint NEVER = -64'sd1 <<< 62;

  // --------------------------------------------------------------------------
  // Element state
  // --------------------------------------------------------------------------

  logic [31:0] shadow        [ELEMENTS];
  logic [31:0] staged        [ELEMENTS];
  logic [7:0]  width         [ELEMENTS];
  logic [7:0]  allowance     [ELEMENTS];
  longint      first_edge    [ELEMENTS];
  logic [15:0] accumulator   [ELEMENTS];
  bit          cut           [ELEMENTS];
  logic [1:0]  drive         [ELEMENTS];
  logic [1:0]  bank          [ELEMENTS];
  bit          busy          [ELEMENTS];
  longint      crossing_edge [ELEMENTS];
  int unsigned crossings     [ELEMENTS];

  logic [2*ELEMENTS-1:0] expected_drive;

  // Firing shared by every channel
  int unsigned firing_cycles;
  int unsigned firing_half;

  // Strobe in flight to the channels
  bit          pending;
  longint      pending_edge;
  int unsigned pending_cycles;
  int unsigned pending_half;

  // Cutoff pipeline: input register, station, tile entry, cluster. The
  // stations take the input register OR the latched flag.
  bit cutoff_pipe [CUTOFF_TO_CLUSTER + 1];

  // Latched interlock, and the edges W and quotes of clears still to come
  bit          ilk_latched;
  bit          previous_input;
  longint      clear_edges  [$];
  logic [15:0] clear_quotes [$];

  // Interlock count. It has no reset and powers up at any value, so the
  // model counts rising edges from its own start and learns the offset from
  // the first STATUS read.
  longint      count_events;
  logic [15:0] count_base;
  bit          count_known;

  // Last edges at which the interlock fields, and the count alone, changed
  longint interlock_change;
  longint count_change;

  // Input register, flag and count after each recent edge
  longint history_edge       [INTERLOCK_HISTORY];
  bit     history_registered [INTERLOCK_HISTORY];
  bit     history_latched    [INTERLOCK_HISTORY];
  longint history_events     [INTERLOCK_HISTORY];

  // Clears that the model could not judge
  int unsigned faults;

  // Report pipeline: cluster OR, tile output, station, then the sequencer
  // input register as report
  bit report_pipe [REPORT_TO_SEQUENCER - 1];
  bit staged_pending;
  bit any_cut;
  bit report;
  bit ilk_out;

  int unsigned leak_rate;
  longint      leak_origin;

  // --------------------------------------------------------------------------
  // Reset of the clk domain
  // --------------------------------------------------------------------------

  task automatic reset_state();
    for (int i = 0; i < ELEMENTS; i++) begin
      first_edge[i]    = NEVER;
      accumulator[i]   = '0;
      cut[i]           = 1'b0;
      drive[i]         = 2'b00;
      bank[i]          = 2'b00;
      busy[i]          = 1'b0;
      crossing_edge[i] = NEVER;
      crossings[i]     = 0;
    end
    foreach (cutoff_pipe[k])
      cutoff_pipe[k] = 1'b0;
    ilk_latched    = 1'b0;
    previous_input = 1'b0;
    clear_edges.delete();
    clear_quotes.delete();
    foreach (report_pipe[k])
      report_pipe[k] = 1'b0;
    expected_drive   = '0;
    firing_cycles    = 0;
    firing_half      = 0;
    pending          = 1'b0;
    staged_pending   = 1'b0;
    any_cut          = 1'b0;
    report           = 1'b0;
    ilk_out          = 1'b0;
    leak_origin      = 0;
  endtask

  initial begin
    for (int i = 0; i < ELEMENTS; i++) begin
      shadow[i]    = '0;
      width[i]     = '0;
      allowance[i] = '0;
    end
    foreach (history_edge[k])
      history_edge[k] = NEVER;
    leak_rate        = 0;
    count_events     = 0;
    count_base       = '0;
    count_known      = 1'b0;
    faults           = 0;
    interlock_change = 0;
    count_change     = 0;
    reset_state();
  end

  // --------------------------------------------------------------------------
  // Reload and fire
  // --------------------------------------------------------------------------

  // A reload that follows a strobe writes the shadow entries after the swap
  // of that strobe, so it is held until the swap when one is in flight
  task automatic load_shadow(int element, logic [31:0] value);
    if (pending) begin
      staged[element] = value;
      staged_pending  = 1'b1;
    end
    else
      shadow[element] = value;
  endtask

  task automatic schedule_fire(longint strobe_edge, int unsigned cycles, int unsigned half_period);
    pending        = 1'b1;
    pending_edge   = strobe_edge + FIRE_TO_LOAD;
    pending_cycles = cycles;
    pending_half   = half_period;
  endtask

  function automatic bit firing_live(int element, longint edge_index);
    longint span;
    span = 2 * longint'(firing_half) * longint'(firing_cycles);
    return first_edge[element] != NEVER && edge_index < first_edge[element] + span;
  endfunction

  // The prescaler count as the channels see it at this edge
  function automatic bit leak_tick(longint edge_index);
    longint count;
    if (leak_rate == 0)
      return 1'b1;
    if (leak_rate >= 15)
      return 1'b0;
    count = (edge_index - leak_origin) & 64'h7FFF;
    return (count & ((64'd1 << leak_rate) - 1)) == 0;
  endfunction

  // rst_n was released before edge first_edge, the first clk edge after it
  task automatic reset_released(longint first_edge);
    leak_origin = first_edge + RELEASE_TO_LEAK;
  endtask

  // --------------------------------------------------------------------------
  // One clk edge
  // --------------------------------------------------------------------------

  // ilk_sample is the value of ilk_in at this edge. Registers update from their
  // values before the edge, as the hardware does.
  task automatic step(longint edge_index, bit ilk_sample);
    bit          cutoff;
    bit          interlock;
    bit          clear;
    bit          tick;
    bit          load;
    bit          cut_seen;
    bit          over;
    logic [1:0]  generated;
    logic [1:0]  drive_next;
    logic [15:0] limit;
    int unsigned sum;

    cutoff    = cutoff_pipe[CUTOFF_TO_CLUSTER];
    tick      = leak_tick(edge_index);
    load      = pending && edge_index == pending_edge;
    interlock = cutoff_pipe[0] | ilk_latched;

    // a clear compares its quote with the count of the cycle that ends at W
    clear = 1'b0;
    while (clear_edges.size() != 0 && clear_edges[0] <= edge_index) begin
      if (clear_edges[0] == edge_index)
        clear |= quote_current(clear_quotes[0]);
      void'(clear_edges.pop_front());
      void'(clear_quotes.pop_front());
    end

    ilk_out = interlock | report;
    report  = report_pipe[REPORT_TO_SEQUENCER - 2];
    for (int k = REPORT_TO_SEQUENCER - 2; k > 0; k--)
      report_pipe[k] = report_pipe[k - 1];
    report_pipe[0] = any_cut;

    for (int k = CUTOFF_TO_CLUSTER; k > 1; k--)
      cutoff_pipe[k] = cutoff_pipe[k - 1];
    cutoff_pipe[1] = interlock;

    // a set wins over a clear in the same cycle
    if (cutoff_pipe[0])
      ilk_latched = 1'b1;
    else if (clear)
      ilk_latched = 1'b0;
    if (cutoff_pipe[0] && !previous_input)
      count_events++;
    previous_input = cutoff_pipe[0];
    cutoff_pipe[0] = ilk_sample;
    record_interlock(edge_index);

    cut_seen = 1'b0;
    for (int i = 0; i < ELEMENTS; i++) begin
      if (busy[i] || load) begin

        // drive register from the generator state before the edge
        generated = 2'b00;
        if (first_edge[i] != NEVER)
          generated = drive_phase(edge_index - first_edge[i], width[i], firing_half, firing_cycles);
        drive_next = (cut[i] || cutoff) ? 2'b00 : generated;

        // accumulator and cut
        limit = {allowance[i], 8'h00};
        over  = accumulator[i] > limit;
        sum   = accumulator[i] + ((drive[i] != 2'b00) ? 1 : 0) - ((tick && accumulator[i] != 0) ? 1 : 0);
        if (over)
          cut[i] = 1'b1;
        else if (accumulator[i] == 0)
          cut[i] = 1'b0;
        accumulator[i] = (sum > 16'hFFFF) ? 16'hFFFF : sum[15:0];
        if (!over && accumulator[i] > limit) begin
          crossing_edge[i] = edge_index;
          crossings[i]++;
        end

        bank[i]  = drive[i];
        drive[i] = drive_next;
        expected_drive[2*i +: 2] = bank[i];

        // fire: active entry and delay counter load on this edge
        if (load) begin
          width[i]     = shadow[i][23:16];
          allowance[i] = shadow[i][31:24];
          first_edge[i] = edge_index + 1 + longint'(shadow[i][15:0]);
          if (shadow[i][23:16] == 0 || pending_half == 0 || pending_cycles == 0)
            first_edge[i] = NEVER;
        end

        busy[i] = cut[i] || accumulator[i] != 0 || drive[i] != 2'b00 || bank[i] != 2'b00
                  || (load ? (first_edge[i] != NEVER) : firing_live(i, edge_index + 1));
        cut_seen |= cut[i];
      end
    end

    if (load) begin
      firing_cycles    = pending_cycles;
      firing_half      = pending_half;
      pending          = 1'b0;
      if (staged_pending)
        foreach (shadow[i])
          shadow[i] = staged[i];
      staged_pending = 1'b0;
    end

    any_cut    = cut_seen;
  endtask

  // --------------------------------------------------------------------------
  // Latched interlock
  // --------------------------------------------------------------------------

  // CMD write with ILK_CLEAR executed at edge W
  task automatic clear_interlock(longint edge_index, logic [15:0] quote);
    clear_edges.push_back(edge_index);
    clear_quotes.push_back(quote);
  endtask

  function automatic logic [15:0] count_value(longint events);
    return count_base + 16'(events);
  endfunction

  // A clear quoting an unknown count can only be judged with the flag at 0
  function automatic bit quote_current(logic [15:0] quote);
    if (!count_known) begin
      if (ilk_latched) begin
        $display("model: clear quoting %h before the interlock count was read", quote);
        faults++;
      end
      return 1'b0;
    end
    return quote == count_value(count_events);
  endfunction

  task automatic record_interlock(longint edge_index);
    int slot;
    int previous;
    slot     = int'(edge_index % INTERLOCK_HISTORY);
    previous = int'((edge_index + INTERLOCK_HISTORY - 1) % INTERLOCK_HISTORY);
    if (history_edge[previous] != edge_index - 1 || history_events[previous] != count_events)
      count_change = edge_index;
    if (count_change == edge_index || history_edge[previous] != edge_index - 1
        || history_registered[previous] != cutoff_pipe[0] || history_latched[previous] != ilk_latched)
      interlock_change = edge_index;
    history_edge[slot]       = edge_index;
    history_registered[slot] = cutoff_pipe[0];
    history_latched[slot]    = ilk_latched;
    history_events[slot]     = count_events;
  endtask

  // STATUS bits 7 and 8 and the count as they stood after an edge
  task automatic interlock_after(longint edge_index, output bit known, output bit registered,
                                 output bit latched, output longint events);
    int slot;
    slot       = int'(edge_index % INTERLOCK_HISTORY);
    known      = edge_index >= 0 && history_edge[slot] == edge_index;
    registered = history_registered[slot];
    latched    = history_latched[slot];
    events     = history_events[slot];
  endtask

  // The first STATUS read whose count stood still over its window, granted
  // after one of the edges first to last, gives the offset of the count
  task automatic learn_count(longint first_edge, longint last_edge, logic [15:0] value);
    if (count_known || $isunknown(value) || count_change > first_edge)
      return;
    count_base  = value - 16'(count_events);
    count_known = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Queries
  // --------------------------------------------------------------------------

  function automatic bit quiet();
    for (int i = 0; i < ELEMENTS; i++)
      if (busy[i])
        return 1'b0;
    return !pending;
  endfunction

endmodule
