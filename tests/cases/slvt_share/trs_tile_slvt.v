// ============================================================================
// trs_tile_slvt.v : tile fragment with three SLVT cells in ten
// ============================================================================

module trs_tile (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 TAPCELL_ASAP7_75t_SL tap_0 ();
 TAPCELL_ASAP7_75t_SL tap_1 ();
 BUFx2_ASAP7_75t_R buffer_0 (.A(a), .Y(n0));
 BUFx2_ASAP7_75t_R buffer_1 (.A(b), .Y(n1));
 NAND2xp5_ASAP7_75t_SL gate_0 (.A(n0), .B(n1), .Y(n2));
 NOR2xp33_ASAP7_75t_SL gate_1 (.A(n0), .B(n2), .Y(n3));
 INVx1_ASAP7_75t_L gate_2 (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_L gate_3 (.A(n4), .B(n1), .Y(n5));
 OR2x2_ASAP7_75t_R gate_4 (.A(n5), .B(n0), .Y(n6));
 XOR2xp5_ASAP7_75t_SL gate_5 (.A(n6), .B(n2), .Y(n7));
 INVx2_ASAP7_75t_R gate_6 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(n8), .QN(y));
endmodule
