// Small stitched netlist for the scan shift check

module shift_case (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire n0_0;
 wire n0_1;
 wire n0_2;
 wire n1_0;
 wire n1_1;
 wire n1_2;
 wire n2_0;
 wire n2_1;
 wire n2_2;
 wire n2_3;
 wire n3_0;
 wire n3_1;
 wire n3_2;
 wire n3_3;

 SDFHx1_ASAP7_75t_R c0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(n0_0));
 SDFHx1_ASAP7_75t_R c0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n0_0), .QN(n0_1));
 SDFHx1_ASAP7_75t_R c0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n0_1), .QN(n0_2));
 assign scan_out[0] = n0_2;
 SDFHx1_ASAP7_75t_R c1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(n1_0));
 SDFHx1_ASAP7_75t_R c1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n1_0), .QN(n1_1));
 SDFHx1_ASAP7_75t_R c1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n1_1), .QN(n1_2));
 assign scan_out[1] = n1_2;
 SDFHx1_ASAP7_75t_R c2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(n2_0));
 SDFHx1_ASAP7_75t_R c2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n2_0), .QN(n2_1));
 DLLx1_ASAP7_75t_R c2_lockup2 (.CLK(clk), .D(n2_1), .Q(n2_2));
 SDFHx1_ASAP7_75t_R c2_flop3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n2_2), .QN(n2_3));
 assign scan_out[2] = n2_3;
 SDFHx1_ASAP7_75t_R c3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(n3_0));
 SDFHx1_ASAP7_75t_R c3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n3_0), .QN(n3_1));
 SDFHx1_ASAP7_75t_R c3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n3_1), .QN(n3_2));
 SDFHx1_ASAP7_75t_R c3_flop3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n3_2), .QN(n3_3));
 assign scan_out[3] = n3_3;

endmodule
