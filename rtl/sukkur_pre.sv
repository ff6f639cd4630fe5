// ----------------------------------------------------------------------------
// sukkur_pre.sv : Sukkur-PRE preemption and context-capture engine
// ----------------------------------------------------------------------------
module sukkur_pre #(
  parameter int SB_ENTRIES      = 512,
  parameter int IDX_W           = $clog2(SB_ENTRIES),
  parameter int REC_BANKS       = SB_ENTRIES / 64,
  parameter int MEM_CREDITS     = 32,
  parameter int LSU_RPL_CREDITS = 16,
  parameter int SCAN_CHAINS     = 32,
  parameter int CUT_DELAY_RESET = 12
) (
  input  logic                    clk_cu,
  input  logic                    clk_fe,
  input  logic                    rst_cu_n,
  input  logic                    rst_fe_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Register-file port
  output logic                    rf_rd_en,
  output logic [10:0]             rf_rd_addr,
  input  logic [1023:0]           rf_rd_data,
  output logic                    rf_wr_en,
  output logic [10:0]             rf_wr_addr,
  output logic [1023:0]           rf_wr_data,

  // Issue-stage port
  output logic                    iss_ready,
  output logic                    iss_stop_req,
  input  logic                    iss_stop_ack,
  input  logic                    iss_issue_valid,
  input  logic [7:0]              iss_issue_slot,
  input  logic [95:0]             iss_issue_inst,
  input  logic [1:0]              iss_cmpl_valid,
  input  logic [15:0]             iss_cmpl_slot,
  input  logic                    iss_cmpl_idle,
  output logic                    iss_inst_wr_valid,
  output logic [7:0]              iss_inst_wr_slot,
  output logic [95:0]             iss_inst_wr_data,
  output logic                    iss_ws_rd_en,
  output logic                    iss_ws_wr_en,
  output logic [6:0]              iss_ws_addr,
  input  logic [63:0]             iss_ws_rd_data,
  output logic [63:0]             iss_ws_wr_data,

  // Load-store port
  output logic                    lsu_ready,
  input  logic                    lsu_rec_valid,
  input  logic [IDX_W-1:0]        lsu_rec_index,
  input  logic [255:0]            lsu_rec_data,
  input  logic [3:0]              lsu_ret_valid,
  input  logic [4*IDX_W-1:0]      lsu_ret_tag,
  output logic                    lsu_ret_discard,
  input  logic                    lsu_idle,
  output logic                    lsu_rpl_valid,
  output logic [IDX_W-1:0]        lsu_rpl_index,
  output logic [255:0]            lsu_rpl_data,
  input  logic                    lsu_rpl_credit,

  // L1 port
  output logic                    mem_req_valid,
  output logic                    mem_req_write,
  output logic [41:0]             mem_req_addr,
  output logic [7:0]              mem_req_tag,
  output logic [511:0]            mem_req_data,
  input  logic                    mem_req_credit,
  input  logic                    mem_rsp_valid,
  input  logic                    mem_rsp_write,
  input  logic [7:0]              mem_rsp_tag,
  input  logic [511:0]            mem_rsp_data,

  // Packet port
  input  logic                    pkt_in_valid,
  output logic                    pkt_in_ready,
  input  logic [63:0]             pkt_in_data,
  output logic                    pkt_evt_valid,
  input  logic                    pkt_evt_ready,
  output logic [31:0]             pkt_evt_data
);

  assign scan_out          = '0;
  assign rf_rd_en          = 1'b0;
  assign rf_rd_addr        = '0;
  assign rf_wr_en          = 1'b0;
  assign rf_wr_addr        = '0;
  assign rf_wr_data        = '0;
  assign iss_ready         = 1'b0;
  assign iss_stop_req      = 1'b0;
  assign iss_inst_wr_valid = 1'b0;
  assign iss_inst_wr_slot  = '0;
  assign iss_inst_wr_data  = '0;
  assign iss_ws_rd_en      = 1'b0;
  assign iss_ws_wr_en      = 1'b0;
  assign iss_ws_addr       = '0;
  assign iss_ws_wr_data    = '0;
  assign lsu_ready         = 1'b0;
  assign lsu_ret_discard   = 1'b0;
  assign lsu_rpl_valid     = 1'b0;
  assign lsu_rpl_index     = '0;
  assign lsu_rpl_data      = '0;
  assign mem_req_valid     = 1'b0;
  assign mem_req_write     = 1'b0;
  assign mem_req_addr      = '0;
  assign mem_req_tag       = '0;
  assign mem_req_data      = '0;
  assign pkt_in_ready      = 1'b0;
  assign pkt_evt_valid     = 1'b0;
  assign pkt_evt_data      = '0;

endmodule
