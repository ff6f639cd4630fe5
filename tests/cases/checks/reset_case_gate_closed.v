// ----------------------------------------------------------------------------
// reset_case_gate_closed.v : reset_case.v with the gate enable free in reset
// ----------------------------------------------------------------------------
module reset_case_gate_closed (clk_cu, clk_fe, rst_cu_n, rst_fe_n, scan_en, d_valid, d_in, scan_in, ready, busy, fe_ready,
    data_out, scan_out);
 input clk_cu;
 input clk_fe;
 input rst_cu_n;
 input rst_fe_n;
 input scan_en;
 input d_valid;
 input d_in;
 input [0:0] scan_in;
 output ready;
 output busy;
 output fe_ready;
 output [3:0] data_out;
 output [0:0] scan_out;

 wire cu_sync_1;
 wire cu_sync_2;
 wire cu_in_reset;
 wire enable;
 wire gclk;
 wire state_d;
 wire fe_sync_1;
 wire fe_sync_2;

 // clk_cu reset synchroniser
 DFFHQx4_ASAP7_75t_R cu_sync_1_reg (.CLK(clk_cu), .D(rst_cu_n), .Q(cu_sync_1));
 DFFHQx4_ASAP7_75t_R cu_sync_2_reg (.CLK(clk_cu), .D(cu_sync_1), .Q(cu_sync_2));
 DFFHQx4_ASAP7_75t_L ready_reg (.CLK(clk_cu), .D(cu_sync_2), .Q(ready));
 INVx1_ASAP7_75t_R cu_reset_inv (.A(cu_sync_2), .Y(cu_in_reset));

 // gated register, enable not forced in reset
 BUFx2_ASAP7_75t_R enable_buf (.A(d_valid), .Y(enable));
 ICGx1_ASAP7_75t_R state_gate (.CLK(clk_cu), .ENA(enable), .SE(scan_en), .GCLK(gclk));
 AND2x2_ASAP7_75t_SL state_and (.A(cu_sync_2), .B(d_in), .Y(state_d));
 DFFHQNx1_ASAP7_75t_R state_reg (.CLK(gclk), .D(state_d), .QN(busy));

 // data with no reset
 DFFHQx4_ASAP7_75t_R data_0_reg (.CLK(gclk), .D(d_in), .Q(data_out[0]));
 DFFHQx4_ASAP7_75t_R data_1_reg (.CLK(gclk), .D(data_out[0]), .Q(data_out[1]));
 DFFHQx4_ASAP7_75t_R data_2_reg (.CLK(gclk), .D(data_out[1]), .Q(data_out[2]));
 DFFHQx4_ASAP7_75t_R data_3_reg (.CLK(gclk), .D(data_out[2]), .Q(data_out[3]));

 // clk_fe reset synchroniser
 DFFHQx4_ASAP7_75t_R fe_sync_1_reg (.CLK(clk_fe), .D(rst_fe_n), .Q(fe_sync_1));
 DFFHQx4_ASAP7_75t_R fe_sync_2_reg (.CLK(clk_fe), .D(fe_sync_1), .Q(fe_sync_2));
 DFFHQx4_ASAP7_75t_R fe_ready_reg (.CLK(clk_fe), .D(fe_sync_2), .Q(fe_ready));

 assign scan_out[0] = 1'b0;
endmodule
