// ============================================================================
// trs_tile_swapped.v : tile chains with two links of chain 2 swapped
// ============================================================================

module trs_tile (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 BUFx2_ASAP7_75t_R in_0 (.A(scan_in[0]), .Y(c0_head));
 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0_head), .QN(c0_q0));
 SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
 SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
 INVx2_ASAP7_75t_R out_0 (.A(c0_q2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R in_1 (.A(scan_in[1]), .Y(c1_head));
 SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c1_head), .QN(c1_q0));
 SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c1_q0), .QN(c1_q1));
 SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c1_q1), .QN(c1_q2));
 INVx2_ASAP7_75t_R out_1 (.A(c1_q2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R in_2 (.A(scan_in[2]), .Y(c2_head));
 SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c2_head), .QN(c2_q0));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c2_q1), .QN(c2_q1));
 SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c2_q0), .QN(c2_q2));
 INVx2_ASAP7_75t_R out_2 (.A(c2_q2), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R in_3 (.A(scan_in[3]), .Y(c3_head));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c3_head), .QN(c3_q0));
 SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c3_q0), .QN(c3_q1));
 SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c3_q1), .QN(c3_q2));
 INVx2_ASAP7_75t_R out_3 (.A(c3_q2), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R in_4 (.A(scan_in[4]), .Y(c4_head));
 SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c4_head), .QN(c4_q0));
 SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c4_q0), .QN(c4_q1));
 SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c4_q1), .QN(c4_q2));
 INVx2_ASAP7_75t_R out_4 (.A(c4_q2), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R in_5 (.A(scan_in[5]), .Y(c5_head));
 SDFHx1_ASAP7_75t_R flop_5_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c5_head), .QN(c5_q0));
 SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c5_q0), .QN(c5_q1));
 SDFHx1_ASAP7_75t_R flop_5_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c5_q1), .QN(c5_q2));
 INVx2_ASAP7_75t_R out_5 (.A(c5_q2), .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R in_6 (.A(scan_in[6]), .Y(c6_head));
 SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c6_head), .QN(c6_q0));
 SDFHx1_ASAP7_75t_R flop_6_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c6_q0), .QN(c6_q1));
 SDFHx1_ASAP7_75t_R flop_6_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c6_q1), .QN(c6_q2));
 INVx2_ASAP7_75t_R out_6 (.A(c6_q2), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R in_7 (.A(scan_in[7]), .Y(c7_head));
 SDFHx1_ASAP7_75t_R flop_7_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c7_head), .QN(c7_q0));
 SDFHx1_ASAP7_75t_R flop_7_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c7_q0), .QN(c7_q1));
 SDFHx1_ASAP7_75t_R flop_7_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c7_q1), .QN(c7_q2));
 INVx2_ASAP7_75t_R out_7 (.A(c7_q2), .Y(scan_out[7]));
endmodule
