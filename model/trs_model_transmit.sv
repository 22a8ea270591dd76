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

  // Latched interlock and the edges W of clears still to come
  bit     ilk_latched;
  longint clear_edges [$];
  longint last_edge;
  bit     last_report;

  // Input register and flag after each recent edge
  longint history_edge       [INTERLOCK_HISTORY];
  bit     history_registered [INTERLOCK_HISTORY];
  bit     history_latched    [INTERLOCK_HISTORY];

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
    ilk_latched = 1'b0;
    last_report = 1'b0;
    clear_edges.delete();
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
    leak_rate = 0;
    last_edge = 0;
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

    clear = 1'b0;
    while (clear_edges.size() != 0 && clear_edges[0] <= edge_index) begin
      if (clear_edges[0] == edge_index)
        clear = 1'b1;
      void'(clear_edges.pop_front());
    end

    ilk_out     = interlock | report;
    last_report = report;
    report      = report_pipe[REPORT_TO_SEQUENCER - 2];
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

  // CMD write with ILK_CLEAR executed at edge W. It acts when the input
  // register was low before W.
  task automatic clear_interlock(longint edge_index);
    clear_edges.push_back(edge_index);
  endtask

  // A clear that the bench saw only as ilk_out falling after this edge,
  // W + 1, where the register port leaves a choice of edges. The flag, the
  // station register and ilk_out are taken back to what the clear at W gives.
  task automatic clear_seen(longint edge_index, output bit valid);
    bit registered_w;
    bit registered_before;
    bit latched;
    bit known_w;
    bit known_before;
    interlock_after(edge_index - 1, known_w, registered_w, latched);
    interlock_after(edge_index - 2, known_before, registered_before, latched);
    valid = edge_index == last_edge && known_w && known_before && !registered_w && !registered_before;
    if (!valid)
      return;
    ilk_latched    = 1'b0;
    cutoff_pipe[1] = 1'b0;
    ilk_out        = last_report;
    for (longint e = edge_index - 1; e <= edge_index; e++)
      history_latched[e % INTERLOCK_HISTORY] = 1'b0;
  endtask

  task automatic record_interlock(longint edge_index);
    int slot;
    slot = int'(edge_index % INTERLOCK_HISTORY);
    history_edge[slot]       = edge_index;
    history_registered[slot] = cutoff_pipe[0];
    history_latched[slot]    = ilk_latched;
    last_edge                = edge_index;
  endtask

  // STATUS bits 7 and 8 as they stood after an edge
  task automatic interlock_after(longint edge_index, output bit known, output bit registered,
                                 output bit latched);
    int slot;
    slot       = int'(edge_index % INTERLOCK_HISTORY);
    known      = edge_index >= 0 && history_edge[slot] == edge_index;
    registered = history_registered[slot];
    latched    = history_latched[slot];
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
