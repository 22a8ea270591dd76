// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

module scan_shift_tb;

  import scan_shift_pkg::*;

  localparam int PATTERN = 64;
  localparam int SHIFTS  = LONGEST + PATTERN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] seen [SHIFTS+1];

  // Both clocks run the 10 ns shift clock in phase.
  scan_shift_dut u_dut (
    .clk      (clk),
    .reg_clk  (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic logic pattern_bit(int chain, int position);
    int unsigned x;
    x = (chain + 1) * 32'h9E3779B9 ^ position * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // Shifts after which a chain first shows the whole pattern, or -1
  function automatic int match_start(int chain);
    for (int start = 1; start + PATTERN <= SHIFTS + 1; start++) begin
      int matched;
      matched = 1;
      for (int n = 0; n < PATTERN && matched; n++) begin
        if (seen[start+n][chain] !== pattern_bit(chain, n)) begin
          matched = 0;
        end
      end
      if (matched) begin
        return start;
      end
    end
    return -1;
  endfunction

  // Shift
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern_bit(k, 0);
    end
    #5;
    seen[0] = scan_out;
    for (int n = 1; n <= SHIFTS; n++) begin
      #5 clk = 1'b1;
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, n);
      end
      #4 clk = 1'b0;
      seen[n] = scan_out;
    end

    // Each chain starts unknown, so its output stays X until its last flop
    // holds the first bit.
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int bad;
      length = LENGTHS[k];
      bad = 0;
      if (length < 1 || seen[length-1][k] !== 1'bx) begin
        bad = 1;
      end
      for (int n = 0; n < PATTERN; n++) begin
        if (seen[length+n][k] !== pattern_bit(k, n)) begin
          bad = 1;
        end
      end
      if (bad && match_start(k) < 0) begin
        $display("SHIFT chain %0d FAIL length %0d, pattern never seen", k, length);
      end else if (bad) begin
        $display("SHIFT chain %0d FAIL length %0d, pattern seen after %0d shifts", k, length, match_start(k));
      end else begin
        $display("SHIFT chain %0d ok length %0d", k, length);
      end
    end
    $display("SHIFT DONE %0d chains, %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

endmodule
