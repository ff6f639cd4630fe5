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

  // The clk_cu logic leaves its synchroniser CU_HOLD cycles late, so that
  // pkt_in_ready has been low for two clk_fe cycles before it enters reset.
  localparam int CU_HOLD = 8;

  // Reset copies, one per unit and one per 64 scoreboard entries
  localparam int SLICES        = SB_ENTRIES / 64;
  localparam int RST_HALF      = 0;
  localparam int RST_PACKET    = 1;
  localparam int RST_CONTROL   = 2;
  localparam int RST_SB        = 3;
  localparam int RST_STREAMER  = 4;
  localparam int RST_REPLAY    = 5;
  localparam int RST_ICAP      = 6;
  localparam int RST_WARP      = 7;
  localparam int RST_SLICE     = 8;
  localparam int RST_COPIES    = RST_SLICE + SLICES;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic          cu_rst_cu_early;
  logic          rst_pre;
  logic [RST_COPIES-1:0] rst;
  logic          cu_rst_fe_early;
  logic          fe_rst_fe_early;
  logic          fe_rst_cu_early;
  logic          cu_half_reset;
  logic          cu_evt_reset;
  logic          fe_half_reset;

  pre_reset_sync #(
    .HOLD   (CU_HOLD),
    .COPIES (RST_COPIES)
  ) u_rst_cu_in_cu (
    .clk          (clk_cu),
    .rst_n_pin    (rst_cu_n),
    .rst_early    (cu_rst_cu_early),
    .rst_late_pre (rst_pre),
    .rst_late     (rst)
  );

  pre_reset_sync #(.HOLD(2)) u_rst_fe_in_cu (
    .clk          (clk_cu),
    .rst_n_pin    (rst_fe_n),
    .rst_early    (cu_rst_fe_early),
    .rst_late_pre (),
    .rst_late     ()
  );

  pre_reset_sync #(.HOLD(2)) u_rst_fe_in_fe (
    .clk          (clk_fe),
    .rst_n_pin    (rst_fe_n),
    .rst_early    (fe_rst_fe_early),
    .rst_late_pre (),
    .rst_late     ()
  );

  pre_reset_sync #(.HOLD(2)) u_rst_cu_in_fe (
    .clk          (clk_fe),
    .rst_n_pin    (rst_cu_n),
    .rst_early    (fe_rst_cu_early),
    .rst_late_pre (),
    .rst_late     ()
  );

  // rst_fe_n leaves both halves of the command FIFO running, so that the
  // packets in it are still executed. Every other FIFO half takes both.
  assign cu_half_reset = cu_rst_cu_early | rst[RST_HALF];
  assign cu_evt_reset  = cu_half_reset | cu_rst_fe_early;
  assign fe_half_reset = fe_rst_fe_early | fe_rst_cu_early;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // ==========================================================================
  // Unit interconnect
  // ==========================================================================
  logic [3:0]              state;
  logic                    busy;
  logic                    start_save;
  logic                    start_restore;
  logic [29:0]             base;
  logic [7:0]              cut_delay;
  logic                    ctl_evt_valid;
  logic [3:0]              ctl_evt_code;
  logic [7:0]              ctl_evt_error;
  logic [3:0]              ctl_evt_state;
  logic                    ctl_evt_ready;
  logic                    stop_ack_q;
  logic                    save_begin;
  logic                    body_go;
  logic                    cut_now;
  logic                    cut_done;
  logic                    save_done;
  logic                    rec_late;
  logic                    cmpl_late;
  logic                    restore_begin;
  logic                    restore_done;
  logic                    restore_bad;
  logic                    replay_begin;
  logic                    replay_done;
  logic [12:0]             line_num;
  logic [41:0]             line_addr;
  logic                    seq_begin;
  logic                    seq_valid;
  logic [12:0]             seq_line;
  logic [12:0]             seq_count;
  logic                    seq_take;
  logic                    line_rd_valid;
  logic [IDX_W-2:0]        line_rd_index;
  logic                    state_rd_valid;
  logic [1:0]              state_rd_line;
  logic                    slot_rd_valid;
  logic                    ws_rd_valid;
  logic                    rpl_rd_valid;
  logic [IDX_W-1:0]        rpl_rd_entry;
  logic [511:0]            sb_rd_data;
  logic                    rs_rec_valid;
  logic [IDX_W-1:0]        rs_rec_entry;
  logic [255:0]            rs_rec_data;
  logic                    st_load_valid;
  logic [1:0]              st_load_line;
  logic [511:0]            st_load_data;
  logic [SB_ENTRIES-1:0]   outstanding;
  logic                    slot_line_valid;
  logic [5:0]              slot_line_index;
  logic [383:0]            slot_line_data;
  logic                    slot_line_take;
  logic [255:0]            bitmap;
  logic                    bitmap_load;
  logic [255:0]            bitmap_data;
  logic                    slot_wr_valid;
  logic [7:0]              slot_wr_slot;
  logic [95:0]             slot_wr_data;
  logic                    ws_line_valid;
  logic [3:0]              ws_line_index;
  logic [511:0]            ws_line_data;
  logic                    ws_line_take;
  logic                    ws_wr_valid;
  logic [6:0]              ws_wr_addr;
  logic [63:0]             ws_wr_data;

  // ==========================================================================
  // Packet unit
  // ==========================================================================
  pre_packet #(
    .CUT_DELAY_RESET (CUT_DELAY_RESET)
  ) u_packet (
    .clk_fe        (clk_fe),
    .fe_half_reset (fe_half_reset),
    .fe_cmd_reset  (fe_rst_cu_early),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_evt_valid (pkt_evt_valid),
    .pkt_evt_ready (pkt_evt_ready),
    .pkt_evt_data  (pkt_evt_data),
    .clk_cu        (clk_cu),
    .rst           (rst[RST_PACKET]),
    .cu_half_reset (cu_half_reset),
    .cu_evt_reset  (cu_evt_reset),
    .state         (state),
    .busy          (busy),
    .start_save    (start_save),
    .start_restore (start_restore),
    .base          (base),
    .cut_delay     (cut_delay),
    .ctl_evt_valid (ctl_evt_valid),
    .ctl_evt_code  (ctl_evt_code),
    .ctl_evt_error (ctl_evt_error),
    .ctl_evt_state (ctl_evt_state),
    .ctl_evt_ready (ctl_evt_ready)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  pre_control u_control (
    .clk             (clk_cu),
    .rst             (rst[RST_CONTROL]),
    .rst_pre         (rst_pre),
    .iss_ready       (iss_ready),
    .lsu_ready       (lsu_ready),
    .iss_stop_req    (iss_stop_req),
    .iss_stop_ack    (iss_stop_ack),
    .iss_cmpl_idle   (iss_cmpl_idle),
    .lsu_ret_discard (lsu_ret_discard),
    .lsu_idle        (lsu_idle),
    .stop_ack_q      (stop_ack_q),
    .start_save      (start_save),
    .start_restore   (start_restore),
    .cut_delay       (cut_delay),
    .state           (state),
    .busy            (busy),
    .evt_valid       (ctl_evt_valid),
    .evt_code        (ctl_evt_code),
    .evt_error       (ctl_evt_error),
    .evt_state       (ctl_evt_state),
    .evt_ready       (ctl_evt_ready),
    .save_begin      (save_begin),
    .body_go         (body_go),
    .cut_now         (cut_now),
    .cut_done        (cut_done),
    .save_done       (save_done),
    .rec_late        (rec_late),
    .cmpl_late       (cmpl_late),
    .restore_begin   (restore_begin),
    .restore_done    (restore_done),
    .restore_bad     (restore_bad),
    .replay_begin    (replay_begin),
    .replay_done     (replay_done)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  pre_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES),
    .IDX_W      (IDX_W)
  ) u_scoreboard (
    .clk            (clk_cu),
    .rst            (rst[RST_SB]),
    .rst_slice      (rst[RST_SLICE +: SLICES]),
    .scan_en        (scan_en),
    .lsu_rec_valid  (lsu_rec_valid),
    .lsu_rec_index  (lsu_rec_index),
    .lsu_rec_data   (lsu_rec_data),
    .lsu_ret_valid  (lsu_ret_valid),
    .lsu_ret_tag    (lsu_ret_tag),
    .discard        (lsu_ret_discard),
    .stop_ack_q     (stop_ack_q),
    .rec_late       (rec_late),
    .line_rd_valid  (line_rd_valid),
    .line_rd_index  (line_rd_index),
    .state_rd_valid (state_rd_valid),
    .state_rd_line  (state_rd_line),
    .rpl_rd_valid   (rpl_rd_valid),
    .rpl_rd_entry   (rpl_rd_entry),
    .slot_rd_valid  (slot_rd_valid),
    .slot_line_data (slot_line_data),
    .ws_rd_valid    (ws_rd_valid),
    .ws_line_data   (ws_line_data),
    .rd_data        (sb_rd_data),
    .rs_rec_valid   (rs_rec_valid),
    .rs_rec_entry   (rs_rec_entry),
    .rs_rec_data    (rs_rec_data),
    .st_load_valid  (st_load_valid),
    .st_load_line   (st_load_line),
    .st_load_data   (st_load_data),
    .outstanding    (outstanding)
  );

  // ==========================================================================
  // Context streamer
  // ==========================================================================
  pre_streamer #(
    .SB_ENTRIES  (SB_ENTRIES),
    .IDX_W       (IDX_W),
    .MEM_CREDITS (MEM_CREDITS)
  ) u_streamer (
    .clk             (clk_cu),
    .rst             (rst[RST_STREAMER]),
    .scan_en         (scan_en),
    .rf_rd_en        (rf_rd_en),
    .rf_rd_addr      (rf_rd_addr),
    .rf_rd_data      (rf_rd_data),
    .rf_wr_en        (rf_wr_en),
    .rf_wr_addr      (rf_wr_addr),
    .rf_wr_data      (rf_wr_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_data    (mem_req_data),
    .mem_req_credit  (mem_req_credit),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_write   (mem_rsp_write),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_data    (mem_rsp_data),
    .save_begin      (save_begin),
    .body_go         (body_go),
    .cut_done        (cut_done),
    .save_done       (save_done),
    .restore_begin   (restore_begin),
    .restore_done    (restore_done),
    .restore_bad     (restore_bad),
    .line_num        (line_num),
    .line_addr       (line_addr),
    .seq_begin       (seq_begin),
    .seq_valid       (seq_valid),
    .seq_line        (seq_line),
    .seq_count       (seq_count),
    .seq_take        (seq_take),
    .line_rd_valid   (line_rd_valid),
    .line_rd_index   (line_rd_index),
    .state_rd_valid  (state_rd_valid),
    .state_rd_line   (state_rd_line),
    .slot_rd_valid   (slot_rd_valid),
    .ws_rd_valid     (ws_rd_valid),
    .sb_rd_data      (sb_rd_data),
    .rs_rec_valid    (rs_rec_valid),
    .rs_rec_entry    (rs_rec_entry),
    .rs_rec_data     (rs_rec_data),
    .st_load_valid   (st_load_valid),
    .st_load_line    (st_load_line),
    .st_load_data    (st_load_data),
    .slot_line_valid (slot_line_valid),
    .slot_line_index (slot_line_index),
    .slot_line_take  (slot_line_take),
    .bitmap          (bitmap),
    .bitmap_load     (bitmap_load),
    .bitmap_data     (bitmap_data),
    .slot_wr_valid   (slot_wr_valid),
    .slot_wr_slot    (slot_wr_slot),
    .slot_wr_data    (slot_wr_data),
    .ws_line_valid   (ws_line_valid),
    .ws_line_index   (ws_line_index),
    .ws_line_take    (ws_line_take),
    .ws_wr_valid     (ws_wr_valid),
    .ws_wr_addr      (ws_wr_addr),
    .ws_wr_data      (ws_wr_data)
  );

  // ==========================================================================
  // Replay sequencer
  // ==========================================================================
  pre_replay #(
    .SB_ENTRIES      (SB_ENTRIES),
    .IDX_W           (IDX_W),
    .LSU_RPL_CREDITS (LSU_RPL_CREDITS)
  ) u_replay (
    .clk            (clk_cu),
    .rst            (rst[RST_REPLAY]),
    .scan_en        (scan_en),
    .base           (base),
    .line_num       (line_num),
    .line_addr      (line_addr),
    .seq_begin      (seq_begin),
    .seq_valid      (seq_valid),
    .seq_line       (seq_line),
    .seq_count      (seq_count),
    .seq_take       (seq_take),
    .replay_begin   (replay_begin),
    .replay_done    (replay_done),
    .outstanding    (outstanding),
    .rpl_rd_valid   (rpl_rd_valid),
    .rpl_rd_entry   (rpl_rd_entry),
    .rec_rd_data    (sb_rd_data),
    .lsu_rpl_valid  (lsu_rpl_valid),
    .lsu_rpl_index  (lsu_rpl_index),
    .lsu_rpl_data   (lsu_rpl_data),
    .lsu_rpl_credit (lsu_rpl_credit)
  );

  // ==========================================================================
  // Instruction capture
  // ==========================================================================
  pre_icap u_icap (
    .clk               (clk_cu),
    .rst               (rst[RST_ICAP]),
    .scan_en           (scan_en),
    .iss_issue_valid   (iss_issue_valid),
    .iss_issue_slot    (iss_issue_slot),
    .iss_issue_inst    (iss_issue_inst),
    .iss_cmpl_valid    (iss_cmpl_valid),
    .iss_cmpl_slot     (iss_cmpl_slot),
    .iss_inst_wr_valid (iss_inst_wr_valid),
    .iss_inst_wr_slot  (iss_inst_wr_slot),
    .iss_inst_wr_data  (iss_inst_wr_data),
    .cmpl_frozen       (cut_done),
    .cmpl_late         (cmpl_late),
    .save_start        (cut_now),
    .slot_line_valid   (slot_line_valid),
    .slot_line_index   (slot_line_index),
    .slot_line_data    (slot_line_data),
    .slot_line_take    (slot_line_take),
    .bitmap            (bitmap),
    .bitmap_load       (bitmap_load),
    .bitmap_data       (bitmap_data),
    .slot_wr_valid     (slot_wr_valid),
    .slot_wr_slot      (slot_wr_slot),
    .slot_wr_data      (slot_wr_data)
  );

  // ==========================================================================
  // Warp state
  // ==========================================================================
  pre_warp_state u_warp_state (
    .clk            (clk_cu),
    .rst            (rst[RST_WARP]),
    .scan_en        (scan_en),
    .iss_ws_rd_en   (iss_ws_rd_en),
    .iss_ws_wr_en   (iss_ws_wr_en),
    .iss_ws_addr    (iss_ws_addr),
    .iss_ws_rd_data (iss_ws_rd_data),
    .iss_ws_wr_data (iss_ws_wr_data),
    .capture_start  (cut_now),
    .ws_line_valid  (ws_line_valid),
    .ws_line_index  (ws_line_index),
    .ws_line_data   (ws_line_data),
    .ws_line_take   (ws_line_take),
    .ws_wr_valid    (ws_wr_valid),
    .ws_wr_addr     (ws_wr_addr),
    .ws_wr_data     (ws_wr_data)
  );

endmodule
