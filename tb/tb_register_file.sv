// ----------------------------------------------------------------------------
// tb_register_file.sv : register-file model with two-cycle read
// ----------------------------------------------------------------------------
module tb_register_file
  import sukkur_pre_tb_pkg::*;
(
  input  logic          clk_cu,
  input  logic          rf_rd_en,
  input  logic [10:0]   rf_rd_addr,
  output logic [1023:0] rf_rd_data,
  input  logic          rf_wr_en,
  input  logic [10:0]   rf_wr_addr,
  input  logic [1023:0] rf_wr_data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [1023:0] stage1_data;
  logic [1023:0] stage2_data;
  logic          stage1_valid;
  logic          stage2_valid;

  initial begin
    rf_rd_data   = '0;
    stage1_data  = '0;
    stage2_data  = '0;
    stage1_valid = 0;
    stage2_valid = 0;
  end

  // Writes of the other models become visible to reads four cycles after
  // they land, the longest distance the register file is allowed.
  always @(negedge clk_cu) begin
    #(3ps);
    rf_commit(cu_cycle);

    // Read pipeline
    rf_rd_data   <= stage2_valid ? stage2_data : {32{cu_cycle[31:0] ^ 32'hdead_0000}};
    stage2_data  = stage1_data;
    stage2_valid = stage1_valid;
    stage1_valid = rf_rd_en;
    if (rf_rd_en)
      stage1_data = rf_rows[rf_rd_addr];

    // Engine writes take effect in their own cycle
    if (rf_wr_en)
      rf_rows[rf_wr_addr] = rf_wr_data;
  end

endmodule
