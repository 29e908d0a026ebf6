// four scan chains of three flops; the link into the second flop of chain 2 is cut, so the
// shift check must fail on chain 2
module swag_slice(clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire cut;
  wire [2:0] q0;
  wire [2:0] q1;
  wire [2:0] q2;
  wire [2:0] q3;
  TIELOx1_ASAP7_75t_R cut_tie (.L(cut));
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0[0]));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0[0]), .QN(q0[1]));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0[1]), .QN(q0[2]));
  assign scan_out[0] = q0[2];
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1[0]));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q1[0]), .QN(q1[1]));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q1[1]), .QN(q1[2]));
  assign scan_out[1] = q1[2];
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2[0]));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(cut), .QN(q2[1]));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q2[1]), .QN(q2[2]));
  assign scan_out[2] = q2[2];
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3[0]));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q3[0]), .QN(q3[1]));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q3[1]), .QN(q3[2]));
  assign scan_out[3] = q3[2];
endmodule
