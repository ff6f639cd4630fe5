// ----------------------------------------------------------------------------
// scan_case.v : two scan chains behind a gated, unbalanced clock tree
// ----------------------------------------------------------------------------
module scan_case (clk_cu, clk_fe, scan_en, d_in, scan_in, scan_out, q_out);
 input clk_cu;
 input clk_fe;
 input scan_en;
 input d_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q_out;

 wire clk_a;
 wire gclk;
 wire gclk_1;
 wire gclk_2;
 wire s0_0;
 wire s0_1;
 wire s0_2;
 wire s1_0;
 wire s1_1;
 wire s1_1n;
 wire s1_1h;
 wire s1_2;
 wire s1_3;

 // chain 0, clk_fe
 SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk_fe), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(s0_0));
 SDFHx1_ASAP7_75t_R f0_1 (.CLK(clk_fe), .D(s0_0), .SE(scan_en), .SI(s0_0), .QN(s0_1));
 SDFHx2_ASAP7_75t_L f0_2 (.CLK(clk_fe), .D(s0_1), .SE(scan_en), .SI(s0_1), .QN(s0_2));
 BUFx2_ASAP7_75t_R so0 (.A(s0_2), .Y(scan_out[0]));

 // clk_cu tree, one branch gated and two buffers deeper
 BUFx4_ASAP7_75t_R cb0 (.A(clk_cu), .Y(clk_a));
 ICGx1_ASAP7_75t_R cg0 (.CLK(clk_a), .ENA(d_in), .SE(scan_en), .GCLK(gclk));
 BUFx2_ASAP7_75t_SL cb1 (.A(gclk), .Y(gclk_1));
 BUFx2_ASAP7_75t_R cb2 (.A(gclk_1), .Y(gclk_2));

 // chain 1, clk_cu, with an inverter and a hold buffer on the path
 SDFHx1_ASAP7_75t_R f1_0 (.CLK(clk_a), .D(d_in), .SE(scan_en), .SI(scan_in[1]), .QN(s1_0));
 SDFHx1_ASAP7_75t_R f1_1 (.CLK(gclk_2), .D(s1_0), .SE(scan_en), .SI(s1_0), .QN(s1_1));
 INVx1_ASAP7_75t_R inv0 (.A(s1_1), .Y(s1_1n));
 HB1xp67_ASAP7_75t_R hb0 (.A(s1_1n), .Y(s1_1h));
 SDFHx1_ASAP7_75t_SL f1_2 (.CLK(gclk), .D(s1_1), .SE(scan_en), .SI(s1_1h), .QN(s1_2));
 SDFHx1_ASAP7_75t_R f1_3 (.CLK(clk_a), .D(s1_2), .SE(scan_en), .SI(s1_2), .QN(s1_3));
 assign scan_out[1] = s1_3;
 assign q_out = s1_3;
endmodule
