// ============================================================================
// trs_model_receive.sv : receive sample bus through the tile row
// ============================================================================

module trs_model_receive;

  import trs_model_pkg::*;

  bit                  valid [RX_STAGES];
  bit                  known [RX_STAGES];
  logic [RX_BITS-1:0]  data  [RX_STAGES];

  // Data registers have no reset, so a stage is known once it has loaded
  task automatic reset_state();
    for (int s = 0; s < RX_STAGES; s++)
      valid[s] = 1'b0;
  endtask

  initial begin
    for (int s = 0; s < RX_STAGES; s++) begin
      valid[s] = 1'b0;
      known[s] = 1'b0;
      data[s]  = '0;
    end
  end

  task automatic step(bit in_valid, logic [RX_BITS-1:0] in_data);
    for (int s = RX_STAGES - 1; s > 0; s--) begin
      if (valid[s - 1]) begin
        data[s]  = data[s - 1];
        known[s] = known[s - 1];
      end
      valid[s] = valid[s - 1];
    end
    if (in_valid) begin
      data[0]  = in_data;
      known[0] = 1'b1;
    end
    valid[0] = in_valid;
  endtask

  function automatic bit out_valid();
    return valid[RX_STAGES - 1];
  endfunction

  function automatic bit out_known();
    return known[RX_STAGES - 1];
  endfunction

  function automatic logic [RX_BITS-1:0] out_data();
    return data[RX_STAGES - 1];
  endfunction

endmodule
