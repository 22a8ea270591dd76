// ============================================================================
// fakeram_256x128.sv : pattern SRAM model with stuck-at injection
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int           macro_index;

  // ---------------------------------------------------------------------------
  // Macro index from the instance path
  // ---------------------------------------------------------------------------

  // The index is the first decimal digit after "u_sram", which holds for
  // u_sram[3].u_macro, \u_sram[3].u_macro and u_sram_3__u_macro alike.
  function automatic int path_index(input string path);
    string key;
    int    found;
    int    matched;
    byte   character;
    key   = "u_sram";
    found = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      matched = 1;
      for (int j = 0; j < key.len(); j++) begin
        if (path[i + j] != key[j]) begin
          matched = 0;
        end
      end
      if (found < 0 && matched == 1) begin
        found = i + key.len();
      end
    end
    if (found < 0) begin
      return -1;
    end
    for (int i = found; i < path.len(); i++) begin
      character = path[i];
      if (character >= "0" && character <= "9") begin
        return int'(character) - 48;
      end
    end
    return -1;
  endfunction

  initial begin
    macro_index = path_index($sformatf("%m"));
  end

  // ---------------------------------------------------------------------------
  // Fault overlay
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] apply_faults(input logic [7:0] address, input logic [127:0] word);
    logic [127:0] result;
    result = word;
    for (int i = 0; i < 4; i++) begin
      if (i < trs_sram_fault_pkg::fault_count &&
          trs_sram_fault_pkg::fault_macro[i] == macro_index &&
          trs_sram_fault_pkg::fault_addr[i] == int'(address)) begin
        result[trs_sram_fault_pkg::fault_bit[i]] = trs_sram_fault_pkg::fault_value[i];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  // A write replaces the word, where the kit's model ORs it in. A read returns
  // the word held before a write in the same cycle, and rd_out holds while
  // ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= apply_faults(addr_in, wd_in);
      end
      rd_out <= apply_faults(addr_in, mem[addr_in]);
    end
  end

endmodule
