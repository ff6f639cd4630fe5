// ----------------------------------------------------------------------------
// base_latch_miter.sv : engine beside a mutated packet unit
// ----------------------------------------------------------------------------
module base_latch_miter (
  input  logic           clk_cu,
  input  logic           clk_fe,
  input  logic           rst_cu_n,
  input  logic           rst_fe_n,
  input  logic           scan_en,
  input  logic [31:0]    scan_in,
  input  logic [1023:0]  rf_rd_data,
  input  logic           iss_stop_ack,
  input  logic           iss_issue_valid,
  input  logic [7:0]     iss_issue_slot,
  input  logic [95:0]    iss_issue_inst,
  input  logic [1:0]     iss_cmpl_valid,
  input  logic [15:0]    iss_cmpl_slot,
  input  logic           iss_cmpl_idle,
  input  logic [63:0]    iss_ws_rd_data,
  input  logic           lsu_rec_valid,
  input  logic [8:0]     lsu_rec_index,
  input  logic [255:0]   lsu_rec_data,
  input  logic [3:0]     lsu_ret_valid,
  input  logic [35:0]    lsu_ret_tag,
  input  logic           lsu_idle,
  input  logic           lsu_rpl_credit,
  input  logic           mem_req_credit,
  input  logic           mem_rsp_valid,
  input  logic           mem_rsp_write,
  input  logic [7:0]     mem_rsp_tag,
  input  logic [511:0]   mem_rsp_data,
  input  logic           pkt_in_valid,
  input  logic [63:0]    pkt_in_data,
  input  logic           pkt_evt_ready
);

  // ==========================================================================
  // Original engine
  // ==========================================================================
  logic [31:0]    scan_out;
  logic           rf_rd_en;
  logic [10:0]    rf_rd_addr;
  logic           rf_wr_en;
  logic [10:0]    rf_wr_addr;
  logic [1023:0]  rf_wr_data;
  logic           iss_ready;
  logic           iss_stop_req;
  logic           iss_inst_wr_valid;
  logic [7:0]     iss_inst_wr_slot;
  logic [95:0]    iss_inst_wr_data;
  logic           iss_ws_rd_en;
  logic           iss_ws_wr_en;
  logic [6:0]     iss_ws_addr;
  logic [63:0]    iss_ws_wr_data;
  logic           lsu_ready;
  logic           lsu_ret_discard;
  logic           lsu_rpl_valid;
  logic [8:0]     lsu_rpl_index;
  logic [255:0]   lsu_rpl_data;
  logic           mem_req_valid;
  logic           mem_req_write;
  logic [41:0]    mem_req_addr;
  logic [7:0]     mem_req_tag;
  logic [511:0]   mem_req_data;
  logic           pkt_in_ready;
  logic           pkt_evt_valid;
  logic [31:0]    pkt_evt_data;

  sukkur_pre dut (.*);

  // ==========================================================================
  // Mutated packet unit on the same inputs
  // ==========================================================================
  logic           mutant_pkt_in_ready;
  logic           mutant_pkt_evt_valid;
  logic [31:0]    mutant_pkt_evt_data;
  logic           mutant_start_save;
  logic           mutant_start_restore;
  logic [29:0]    mutant_base;
  logic [7:0]     mutant_cut_delay;
  logic           mutant_ctl_evt_ready;

  pre_packet_mutant u_packet_mutant (
    .clk_fe        (clk_fe),
    .fe_half_reset (dut.u_packet.fe_half_reset),
    .fe_cmd_reset  (dut.u_packet.fe_cmd_reset),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (mutant_pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_evt_valid (mutant_pkt_evt_valid),
    .pkt_evt_ready (pkt_evt_ready),
    .pkt_evt_data  (mutant_pkt_evt_data),
    .clk_cu        (clk_cu),
    .rst           (dut.u_packet.rst),
    .cu_half_reset (dut.u_packet.cu_half_reset),
    .cu_evt_reset  (dut.u_packet.cu_evt_reset),
    .state         (dut.u_packet.state),
    .busy          (dut.u_packet.busy),
    .start_save    (mutant_start_save),
    .start_restore (mutant_start_restore),
    .base          (mutant_base),
    .cut_delay     (mutant_cut_delay),
    .ctl_evt_valid (dut.u_packet.ctl_evt_valid),
    .ctl_evt_code  (dut.u_packet.ctl_evt_code),
    .ctl_evt_error (dut.u_packet.ctl_evt_error),
    .ctl_evt_state (dut.u_packet.ctl_evt_state),
    .ctl_evt_ready (mutant_ctl_evt_ready)
  );

  // ==========================================================================
  // Mutant's request address
  // ==========================================================================
  // The base reaches the ports only through the replay unit's line address
  // and the streamer's two address registers (s4_addr, mem_req_addr), which
  // are repeated here. The setup checks that fan-out on the original.
  logic [41:0]    mutant_line_addr;
  logic [41:0]    mutant_s4_addr;
  logic [41:0]    mutant_req_addr;

  pre_replay u_replay_mutant (
    .clk            (clk_cu),
    .rst            (dut.u_replay.rst),
    .scan_en        (scan_en),
    .base           (mutant_base),
    .line_num       (dut.u_replay.line_num),
    .line_addr      (mutant_line_addr),
    .seq_begin      (1'b0),
    .seq_valid      (),
    .seq_line       (),
    .seq_count      (),
    .seq_take       (1'b0),
    .replay_begin   (1'b0),
    .replay_done    (),
    .outstanding    ('0),
    .rpl_rd_valid   (),
    .rpl_rd_entry   (),
    .rec_rd_data    ('0),
    .lsu_rpl_valid  (),
    .lsu_rpl_index  (),
    .lsu_rpl_data   (),
    .lsu_rpl_credit (1'b0)
  );

  always_ff @(posedge clk_cu) begin
    mutant_s4_addr  <= mutant_line_addr;
    mutant_req_addr <= mutant_s4_addr;
  end

  // ==========================================================================
  // Equal at the ports
  // ==========================================================================
  always_comb begin
    assert (mutant_pkt_in_ready == dut.u_packet.pkt_in_ready);
    assert (mutant_pkt_evt_valid == dut.u_packet.pkt_evt_valid);
    assert (mutant_pkt_evt_data == dut.u_packet.pkt_evt_data);
    assert (mutant_start_save == dut.u_packet.start_save);
    assert (mutant_start_restore == dut.u_packet.start_restore);
    assert (mutant_cut_delay == dut.u_packet.cut_delay);
    assert (mutant_ctl_evt_ready == dut.u_packet.ctl_evt_ready);
    // mem_req_addr is defined only with mem_req_valid (Sukkur-PRE Interface
    // Specification, section 3.4)
    if (mem_req_valid) begin
      assert (mutant_req_addr == mem_req_addr);
    end
  end

endmodule
