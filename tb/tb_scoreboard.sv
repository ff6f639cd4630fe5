// ----------------------------------------------------------------------------
// tb_scoreboard.sv : port monitor, reference state and save-area checks
// ----------------------------------------------------------------------------
module tb_scoreboard
  import sukkur_pre_tb_pkg::*;
(
  input logic                 clk_cu,
  input logic                 rst_cu_n,
  input logic                 rf_rd_en,
  input logic [10:0]          rf_rd_addr,
  input logic                 rf_wr_en,
  input logic [10:0]          rf_wr_addr,
  input logic [1023:0]        rf_wr_data,
  input logic                 iss_ready,
  input logic                 iss_stop_req,
  input logic                 iss_stop_ack,
  input logic                 iss_issue_valid,
  input logic [7:0]           iss_issue_slot,
  input logic [95:0]          iss_issue_inst,
  input logic [1:0]           iss_cmpl_valid,
  input logic [15:0]          iss_cmpl_slot,
  input logic                 iss_cmpl_idle,
  input logic                 iss_inst_wr_valid,
  input logic [7:0]           iss_inst_wr_slot,
  input logic [95:0]          iss_inst_wr_data,
  input logic                 iss_ws_rd_en,
  input logic                 iss_ws_wr_en,
  input logic [6:0]           iss_ws_addr,
  input logic [63:0]          iss_ws_wr_data,
  input logic                 lsu_ready,
  input logic                 lsu_rec_valid,
  input logic [IDX_W-1:0]     lsu_rec_index,
  input logic [255:0]         lsu_rec_data,
  input logic [3:0]           lsu_ret_valid,
  input logic [4*IDX_W-1:0]   lsu_ret_tag,
  input logic                 lsu_ret_discard,
  input logic                 lsu_idle,
  input logic                 lsu_rpl_valid,
  input logic [IDX_W-1:0]     lsu_rpl_index,
  input logic [255:0]         lsu_rpl_data,
  input logic                 lsu_rpl_credit,
  input logic                 mem_req_valid,
  input logic                 mem_req_write,
  input logic [41:0]          mem_req_addr,
  input logic [511:0]         mem_req_data,
  input logic                 mem_req_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OP_NONE = 0;

  // --------------------------------------------------------------------------
  // Reference state of the engine, kept from the ports
  // --------------------------------------------------------------------------
  bit           ref_valid [SB_ENTRIES];
  bit           ref_ret [SB_ENTRIES];
  logic [255:0] ref_rec [SB_ENTRIES];
  bit           ref_busy [SLOTS];
  logic [95:0]  ref_slot [SLOTS];
  int           mem_credits;
  int           rpl_credits;

  // Reset tracking
  bit           in_reset;
  bit           ready_fell;
  bit           reset_seen;
  bit           was_active;
  bit           prev_discard;
  bit           prev_ack;
  bit           prev_stop_req;
  bit           trace_discard;
  bit           trace_ack;
  bit           trace_idle;
  longint       last_tag_cycle [SB_ENTRIES];
  bit           first_reset_done;
  bit           prev_iss_ready;

  // Operation in progress
  int           op_kind;
  op_t          op;
  longint       op_base;
  int           ack_fall_tag;

  // Save
  longint       s_ack;
  longint       s_freeze;
  longint       s_cut;
  longint       s_first_rf_read;
  bit           s_hdr_sent;
  bit           s_hdr_acked;
  bit           s_valid_hdr_sent;
  int           s_line_writes [AREA_LINES];
  int           s_body_open;
  int           s_body_lines;
  bit           snap_valid [SB_ENTRIES];
  bit           snap_ret [SB_ENTRIES];
  logic [255:0] snap_rec [SB_ENTRIES];
  bit           snap_busy [SLOTS];
  logic [95:0]  snap_slot [SLOTS];
  logic [63:0]  snap_ws [WS_WORDS];

  // Restore
  logic [511:0] img [AREA_LINES];
  longint       r_hdr_rsp;
  bit           r_hdr_req;
  bit           r_hdr_ok;
  int           r_line_reads [AREA_LINES];
  bit           r_row_written [RF_ROWS];
  int           r_rows_written;
  int           r_slots [$];
  int           r_slot_next;
  int           r_ws_next;
  int           r_replays [$];
  int           r_replay_next;
  longint       r_idle_seen;
  longint       r_discard_fall;
  longint       r_last_write;

  initial begin
    in_reset         = 0;
    ready_fell       = 0;
    reset_seen       = 0;
    was_active       = 0;
    prev_discard     = 0;
    prev_ack         = 0;
    prev_stop_req    = 0;
    trace_discard    = 0;
    trace_ack        = 0;
    trace_idle       = 1;
    first_reset_done = 0;
    prev_iss_ready   = 0;
    op_kind          = OP_NONE;
    ack_fall_tag     = -1;
    for (int e = 0; e < SB_ENTRIES; e++)
      last_tag_cycle[e] = -10;
    clear_reference();
  end

  function automatic void clear_reference();
    for (int e = 0; e < SB_ENTRIES; e++) begin
      ref_valid[e] = 0;
      ref_ret[e]   = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      ref_busy[s] = 0;
    mem_credits = MEM_CREDITS;
    rpl_credits = LSU_RPL_CREDITS;
    mon_state   = ST_RUN;
    op_kind     = OP_NONE;
    mon_op_active = 0;
    ack_fall_tag = -1;
  endfunction

  function automatic longint area_line(logic [41:0] addr);
    return longint'(addr[41:6]) - op_base;
  endfunction

  // --------------------------------------------------------------------------
  // Trace of the port events
  // --------------------------------------------------------------------------
  function automatic void trace_cycle(longint k);
    if (!trace_on)
      return;
    if (lsu_rec_valid)
      trace(k, $sformatf("REC %0d %h", lsu_rec_index, lsu_rec_data));
    for (int lane = 0; lane < 4; lane++)
      if (lsu_ret_valid[lane])
        trace(k, $sformatf("RET %0d", lsu_ret_tag[IDX_W*lane +: IDX_W]));
    if (lsu_ret_discard != trace_discard) begin
      trace(k, $sformatf("DISCARD %0d", lsu_ret_discard));
      trace_discard = lsu_ret_discard;
    end
    if (iss_stop_ack != trace_ack) begin
      trace(k, $sformatf("STOPACK %0d", iss_stop_ack));
      trace_ack = iss_stop_ack;
    end
    if (iss_cmpl_idle != trace_idle) begin
      trace(k, $sformatf("CMPLIDLE %0d", iss_cmpl_idle));
      trace_idle = iss_cmpl_idle;
    end
    if (iss_issue_valid)
      trace(k, $sformatf("ISSUE %0d %h", iss_issue_slot, iss_issue_inst));
    for (int lane = 0; lane < 2; lane++)
      if (iss_cmpl_valid[lane])
        trace(k, $sformatf("CMPL %0d", iss_cmpl_slot[8*lane +: 8]));
    if (mem_req_valid && mem_req_write)
      trace(k, $sformatf("MEMW %h %h", mem_req_addr, mem_req_data));
    if (mem_req_valid && !mem_req_write)
      trace(k, $sformatf("MEMR %h", mem_req_addr));
    if (lsu_rpl_valid)
      trace(k, $sformatf("RPL %0d %h", lsu_rpl_index, lsu_rpl_data));
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard and bitmap in port order (section 7.3)
  // --------------------------------------------------------------------------
  function automatic void count_cases(longint k);
    for (int lane = 0; lane < 4; lane++)
      if (lsu_ret_valid[lane]) begin
        int entry;
        entry = int'(lsu_ret_tag[IDX_W*lane +: IDX_W]);
        if (lsu_rec_valid && int'(lsu_rec_index) == entry)
          cov_reuse_same++;
        for (int other = 0; other < lane; other++)
          if (lsu_ret_valid[other] && lsu_ret_tag[IDX_W*other +: IDX_W] == lsu_ret_tag[IDX_W*lane +: IDX_W])
            cov_dup_tags++;
        if (lsu_ret_discard)
          cov_tags_dropped++;
        last_tag_cycle[entry] = k;
      end
    if (lsu_rec_valid && last_tag_cycle[lsu_rec_index] == k - 1)
      cov_reuse_next++;
    if (iss_issue_valid)
      for (int lane = 0; lane < 2; lane++)
        if (iss_cmpl_valid[lane] && iss_cmpl_slot[8*lane +: 8] == iss_issue_slot)
          cov_issue_cmpl_same++;
    if (op_kind == OPK_SAVE && s_ack >= 0 && iss_cmpl_valid != 2'b00)
      cov_cmpl_after_ack++;
    if (!was_active && lsu_rec_valid && iss_issue_valid)
      cov_first_access++;
  endfunction

  function automatic void update_reference(longint k);
    bit record_ignored;
    bit cmpl_ignored;
    record_ignored = op_kind == OPK_SAVE && s_ack >= 0 && k > s_ack;
    cmpl_ignored   = op_kind == OPK_SAVE && s_cut >= 0 && k > s_cut;

    for (int lane = 0; lane < 4; lane++)
      if (lsu_ret_valid[lane] && !lsu_ret_discard) begin
        int entry;
        entry = int'(lsu_ret_tag[IDX_W*lane +: IDX_W]);
        if (!(lsu_rec_valid && !record_ignored && int'(lsu_rec_index) == entry))
          ref_ret[entry] = 1;
      end
    if (lsu_rec_valid && !record_ignored) begin
      ref_valid[lsu_rec_index] = 1;
      ref_ret[lsu_rec_index]   = 0;
      ref_rec[lsu_rec_index]   = lsu_rec_data;
    end

    if (!cmpl_ignored)
      for (int lane = 0; lane < 2; lane++)
        if (iss_cmpl_valid[lane])
          ref_busy[iss_cmpl_slot[8*lane +: 8]] = 0;
    if (iss_issue_valid) begin
      ref_busy[iss_issue_slot] = 1;
      ref_slot[iss_issue_slot] = iss_issue_inst;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Save-area image after a save
  // --------------------------------------------------------------------------
  function automatic void check_save_area();
    int           mismatches;
    logic [511:0] actual;
    logic [511:0] expected;
    logic [511:0] mask;
    longint       first;

    first = op_base;
    mismatches = 0;
    if (rf_pending.size() != 0)
      fail("bench: register-file writes still pending at the end of a save");
    for (int line = 0; line < AREA_LINES; line++) begin
      actual = mem_read(first + line);
      mask   = '1;
      if (line == LINE_HEADER) begin
        expected = header_line(1);
      end else if (line < LINE_REC) begin
        int row;
        row = (line - LINE_RF) / 2;
        expected = ((line - LINE_RF) % 2 == 0) ? rf_rows[row][511:0] : rf_rows[row][1023:512];
      end else if (line < LINE_STATE) begin
        int entry;
        entry = 2 * (line - LINE_REC);
        expected = {snap_rec[entry + 1], snap_rec[entry]};
        if (!snap_valid[entry])
          mask[255:0] = '0;
        if (!snap_valid[entry + 1])
          mask[511:256] = '0;
      end else if (line < LINE_SLOT) begin
        for (int b = 0; b < 512; b++) begin
          int entry;
          entry = (line - LINE_STATE) * 512 + b;
          expected[b] = (entry < SB_ENTRIES) ? snap_valid[entry] : snap_ret[entry - SB_ENTRIES];
        end
      end else if (line < LINE_BITMAP) begin
        for (int f = 0; f < 4; f++) begin
          int slot;
          slot = 4 * (line - LINE_SLOT) + f;
          expected[128*f +: 128] = {32'h0, snap_slot[slot]};
          if (!snap_busy[slot])
            mask[128*f +: 96] = '0;
        end
      end else if (line < LINE_WS) begin
        expected = '0;
        for (int s = 0; s < SLOTS; s++)
          expected[s] = snap_busy[s];
      end else begin
        for (int w = 0; w < 8; w++)
          expected[64*w +: 64] = snap_ws[8 * (line - LINE_WS) + w];
      end
      if (((actual ^ expected) & mask) != '0) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("save area line %0d: expected %h, seen %h (mask %h)", line,
                         expected & mask, actual & mask, mask));
      end
    end
    if (mismatches > 0)
      fail($sformatf("save area: %0d of %0d lines differ", mismatches, AREA_LINES));
  endfunction

  // --------------------------------------------------------------------------
  // Restore image, taken when the restore starts
  // --------------------------------------------------------------------------
  function automatic void load_image();
    for (int line = 0; line < AREA_LINES; line++) begin
      img[line] = mem_read(op_base + line);
      r_line_reads[line] = 0;
    end
    for (int r = 0; r < RF_ROWS; r++)
      r_row_written[r] = 0;
    r_rows_written = 0;
    r_slots.delete();
    r_replays.delete();
    for (int s = 0; s < SLOTS; s++)
      if (img[LINE_BITMAP][s])
        r_slots.push_back(s);
    for (int e = 0; e < SB_ENTRIES; e++)
      if (img[LINE_STATE][e] && !img[LINE_STATE + 1][e])
        r_replays.push_back(e);
    r_slot_next    = 0;
    r_ws_next      = 0;
    r_replay_next  = 0;
    r_idle_seen    = -1;
    r_discard_fall = -1;
    r_hdr_rsp      = -1;
    r_hdr_req      = 0;
    r_last_write   = -1;
  endfunction

  function automatic logic [255:0] img_record(int entry);
    return img[LINE_REC + entry / 2][256 * (entry % 2) +: 256];
  endfunction

  function automatic void take_image_state();
    for (int e = 0; e < SB_ENTRIES; e++) begin
      ref_valid[e] = img[LINE_STATE][e];
      ref_ret[e]   = img[LINE_STATE + 1][e];
      ref_rec[e]   = img_record(e);
    end
    for (int s = 0; s < SLOTS; s++) begin
      ref_busy[s] = img[LINE_BITMAP][s];
      ref_slot[s] = img[LINE_SLOT + s / 4][128 * (s % 4) +: 96];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Operation start
  // --------------------------------------------------------------------------
  function automatic bit start_op(int kind, longint k);
    if (op_expected.size() == 0 || op_expected[0].kind != kind) begin
      fail($sformatf("%s started with no such command queued", kind == OPK_SAVE ? "save" : "restore"));
      op.kind = kind;
      op.base = '0;
      op.tag  = 0;
      op.cut_delay = CUT_DELAY_RESET;
      op.accepted_at = 0;
    end else begin
      op = op_expected.pop_front();
    end
    mon_op_tag = op.tag;
    mon_op_accepted_at = op.accepted_at;
    op_kind = kind;
    op_base = base_line(op.base);
    mon_op_active = 1;
    if (kind == OPK_SAVE) begin
      s_ack            = -1;
      s_freeze         = -1;
      s_cut            = -1;
      s_first_rf_read  = -1;
      s_hdr_sent       = 0;
      s_hdr_acked      = 0;
      s_valid_hdr_sent = 0;
      s_body_open      = 0;
      s_body_lines     = 0;
      for (int line = 0; line < AREA_LINES; line++)
        s_line_writes[line] = 0;
      mon_cut_cycle    = -1;
      mon_freeze_cycle = -1;
      mon_ack_cycle    = -1;
      mon_first_read   = -1;
      mon_body_writes  = 0;
      mon_state        = ST_SAVING;
    end else begin
      load_image();
      restore_start_cycle[op.tag] = k;
      mon_body_reads    = 0;
      mon_replays       = 0;
      mon_first_replay  = -1;
      mon_last_replay   = -1;
      mon_discard_fall  = -1;
      mon_stopreq_fall  = -1;
      mon_state         = ST_RESTORING;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Save sequence (section 7.1)
  // --------------------------------------------------------------------------
  function automatic void track_save(longint k);
    if (!iss_stop_req && prev_stop_req)
      fail("iss_stop_req fell during a save");
    if (iss_stop_ack && s_ack < 0) begin
      s_ack = k;
      mon_ack_cycle = k;
      save_ack_cycle[op.tag] = k;
    end
    if (lsu_ret_discard && s_freeze < 0) begin
      if (s_ack < 0)
        fail("lsu_ret_discard rose before iss_stop_ack");
      else if (k != s_ack + 2)
        fail($sformatf("freeze point %0d is not two cycles after iss_stop_ack at %0d", k, s_ack));
      s_freeze = k;
      mon_freeze_cycle = k;
      for (int e = 0; e < SB_ENTRIES; e++)
        if (last_tag_cycle[e] >= k - 3 && last_tag_cycle[e] < k)
          cov_tags_before_f++;
      for (int e = 0; e < SB_ENTRIES; e++) begin
        snap_valid[e] = ref_valid[e];
        snap_ret[e]   = ref_ret[e];
        snap_rec[e]   = ref_rec[e];
      end
    end
    if (s_freeze >= 0 && !lsu_ret_discard)
      fail("lsu_ret_discard fell during a save");
    if (s_freeze >= 0 && s_cut < 0 && k >= s_freeze + op.cut_delay && iss_cmpl_idle) begin
      s_cut = k;
      mon_cut_cycle = k;
      for (int s = 0; s < SLOTS; s++) begin
        snap_busy[s] = ref_busy[s];
        snap_slot[s] = ref_slot[s];
      end
      for (int w = 0; w < WS_WORDS; w++)
        snap_ws[w] = ws_words[w];
      if (rf_last_write + 4 > k)
        fail($sformatf("bench: a register write at cycle %0d is not visible at the cut", rf_last_write));
    end

    if (rf_rd_en) begin
      if (s_cut < 0)
        fail($sformatf("rf_rd_en before the cut (freeze point %0d, CUT_DELAY %0d)", s_freeze, op.cut_delay));
      if (s_first_rf_read < 0)
        s_first_rf_read = k;
    end
    if ((rf_rd_en || iss_ws_rd_en) && mon_first_read < 0)
      mon_first_read = k;
    if (iss_ws_rd_en && s_cut < 0)
      fail("iss_ws_rd_en before the cut");
    if (rf_wr_en)
      fail("rf_wr_en during a save");
    if (iss_inst_wr_valid)
      fail("iss_inst_wr_valid during a save");
    if (iss_ws_wr_en)
      fail("iss_ws_wr_en during a save");
    if (lsu_rpl_valid)
      fail("lsu_rpl_valid during a save");

    // Requests
    if (mem_req_valid) begin
      longint line;
      line = area_line(mem_req_addr);
      if (!mem_req_write) begin
        fail($sformatf("read request at %h during a save", mem_req_addr));
      end else if (line < 0 || line >= AREA_LINES) begin
        fail($sformatf("write at %h outside the save area at %h", mem_req_addr, op.base));
      end else if (!s_hdr_sent) begin
        if (line != LINE_HEADER || mem_req_data[31:0] != 32'h0)
          fail($sformatf("first write of a save is line %0d with %h, not the invalid header",
                         line, mem_req_data[31:0]));
        s_hdr_sent = 1;
      end else if (line == LINE_HEADER) begin
        if (mem_req_data != header_line(1))
          fail($sformatf("valid header written as %h", mem_req_data));
        if (s_body_lines != AREA_LINES - 1 || s_body_open != 0)
          fail($sformatf("valid header written with %0d of %0d body lines written and %0d unacknowledged",
                         s_body_lines, AREA_LINES - 1, s_body_open));
        s_valid_hdr_sent = 1;
      end else begin
        if (!s_hdr_acked)
          fail($sformatf("body line %0d written before the invalid header was acknowledged", line));
        if (line >= LINE_REC && line < LINE_SLOT && s_freeze < 0)
          fail($sformatf("record or state line %0d written before the freeze point", line));
        if ((line < LINE_REC || line >= LINE_SLOT) && s_cut < 0)
          fail($sformatf("register-file, slot, bitmap or warp-state line %0d written before the cut", line));
        if (s_line_writes[line] > 0)
          fail($sformatf("save area line %0d written twice", line));
        else
          s_body_lines++;
        s_line_writes[line]++;
        s_body_open++;
        mon_body_writes++;
      end
    end

    // Acknowledgements
    if (l1_rsp_now) begin
      longint line;
      line = l1_rsp_line - op_base;
      if (!l1_rsp_write)
        fail("read response during a save");
      else if (line == LINE_HEADER && !s_hdr_acked)
        s_hdr_acked = 1;
      else if (line == LINE_HEADER && s_valid_hdr_sent) begin
        save_end_cycle[op.tag] = k;
        check_save_area();
        op_kind = OP_NONE;
        mon_op_active = 0;
        mon_state = ST_STOPPED;
        mon_saves_done++;
      end else begin
        s_body_open--;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Restore sequence (section 7.2)
  // --------------------------------------------------------------------------
  function automatic void track_restore(longint k);
    bit late;
    late = r_discard_fall >= 0;
    if (lsu_idle && r_idle_seen < 0)
      r_idle_seen = k;

    if (mem_req_valid) begin
      longint line;
      line = area_line(mem_req_addr);
      if (mem_req_write)
        fail($sformatf("write request at %h during a restore", mem_req_addr));
      else if (line == LINE_HEADER && !r_hdr_req)
        r_hdr_req = 1;
      else if (line <= 0 || line >= AREA_LINES)
        fail($sformatf("read at %h outside the body of the save area at %h", mem_req_addr, op.base));
      else begin
        if (r_hdr_rsp < 0 || k <= r_hdr_rsp)
          fail($sformatf("line %0d read before the header was checked", line));
        if (r_line_reads[line] > 0)
          fail($sformatf("save area line %0d read twice", line));
        r_line_reads[line]++;
        mon_body_reads++;
      end
    end
    if (l1_rsp_now && l1_rsp_line == op_base && !l1_rsp_write && r_hdr_rsp < 0) begin
      r_hdr_rsp = k;
      r_hdr_ok  = header_ok(img[LINE_HEADER]);
      if (!r_hdr_ok) begin
        op_kind = OP_NONE;
        mon_op_active = 0;
        mon_state = ST_STOPPED;
        mon_restores_refused++;
        return;
      end
    end

    if (rf_rd_en)
      fail("rf_rd_en during a restore");
    if (iss_ws_rd_en)
      fail("iss_ws_rd_en during a restore");
    if (rf_wr_en) begin
      logic [1023:0] row_data;
      row_data = {img[LINE_RF + 2 * rf_wr_addr + 1], img[LINE_RF + 2 * rf_wr_addr]};
      if (rf_wr_data != row_data)
        fail($sformatf("rf_wr row %0d: data differs from the save area", rf_wr_addr));
      if (late)
        fail($sformatf("rf_wr row %0d after lsu_ret_discard fell", rf_wr_addr));
      if (!r_row_written[rf_wr_addr])
        r_rows_written++;
      r_row_written[rf_wr_addr] = 1;
      r_last_write = k;
    end
    if (iss_inst_wr_valid) begin
      if (r_slot_next >= r_slots.size())
        fail($sformatf("iss_inst_wr slot %0d, but every in-flight slot is written", iss_inst_wr_slot));
      else begin
        int slot;
        slot = r_slots[r_slot_next];
        if (int'(iss_inst_wr_slot) != slot)
          fail($sformatf("iss_inst_wr slot %0d, expected slot %0d in slot order", iss_inst_wr_slot, slot));
        if (iss_inst_wr_data != img[LINE_SLOT + slot / 4][128 * (slot % 4) +: 96])
          fail($sformatf("iss_inst_wr slot %0d: expected %h, seen %h", slot,
                         img[LINE_SLOT + slot / 4][128 * (slot % 4) +: 96], iss_inst_wr_data));
        r_slot_next++;
      end
      if (late)
        fail("iss_inst_wr after lsu_ret_discard fell");
      r_last_write = k;
    end
    if (iss_ws_wr_en) begin
      logic [63:0] word;
      word = img[LINE_WS + r_ws_next / 8][64 * (r_ws_next % 8) +: 64];
      if (r_ws_next >= WS_WORDS)
        fail("more than 128 warp-state writes");
      else if (int'(iss_ws_addr) != r_ws_next || iss_ws_wr_data != word)
        fail($sformatf("iss_ws_wr word %0d with %h, expected word %0d with %h", iss_ws_addr,
                       iss_ws_wr_data, r_ws_next, word));
      r_ws_next++;
      if (late)
        fail("iss_ws_wr after lsu_ret_discard fell");
      r_last_write = k;
    end

    if (lsu_rpl_valid) begin
      if (!late)
        fail($sformatf("replay of entry %0d before lsu_ret_discard fell", lsu_rpl_index));
      if (r_replay_next >= r_replays.size())
        fail($sformatf("replay of entry %0d beyond the %0d outstanding entries", lsu_rpl_index,
                       r_replays.size()));
      else begin
        int entry;
        entry = r_replays[r_replay_next];
        if (int'(lsu_rpl_index) != entry)
          fail($sformatf("replay of entry %0d, expected entry %0d in index order", lsu_rpl_index, entry));
        if (lsu_rpl_data != img_record(entry))
          fail($sformatf("replay of entry %0d: record differs from the save area", entry));
        r_replay_next++;
      end
      mon_replays++;
      if (mon_first_replay < 0)
        mon_first_replay = k;
      mon_last_replay = k;
    end

    if (!iss_stop_req) begin
      mon_stopreq_fall = k;
      if (!late)
        fail("iss_stop_req fell before lsu_ret_discard");
      if (r_replay_next != r_replays.size())
        fail($sformatf("iss_stop_req fell after %0d of %0d replays", r_replay_next, r_replays.size()));
      op_kind = OP_NONE;
      mon_op_active = 0;
      mon_state = ST_RUN;
      mon_restores_done++;
      ack_fall_tag = op.tag;
    end
  endfunction

  // The discard fall ends the rebuild, so its checks come before the cycle's
  // tags are applied against the restored state.
  function automatic void restore_discard_fall(longint k);
    r_discard_fall   = k;
    mon_discard_fall = k;
    if (r_hdr_rsp < 0)
      fail("lsu_ret_discard fell before the header was read");
    if (r_idle_seen < 0 || r_idle_seen >= k)
      fail("lsu_ret_discard fell without lsu_idle high before it");
    if (r_rows_written != RF_ROWS)
      fail($sformatf("lsu_ret_discard fell with %0d of %0d register-file rows written", r_rows_written, RF_ROWS));
    if (r_slot_next != r_slots.size())
      fail($sformatf("lsu_ret_discard fell with %0d of %0d in-flight slots written", r_slot_next, r_slots.size()));
    if (r_ws_next != WS_WORDS)
      fail($sformatf("lsu_ret_discard fell with %0d of %0d warp-state words written", r_ws_next, WS_WORDS));
    for (int line = 1; line < AREA_LINES; line++)
      if (r_line_reads[line] == 0) begin
        fail($sformatf("lsu_ret_discard fell before save area line %0d was read", line));
        break;
      end
    take_image_state();
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------
  always @(posedge clk_cu) begin
    longint k;
    k = cu_cycle;

    if (first_reset_done && prev_iss_ready && !iss_ready && fe_ready_low_edges < 2)
      fail($sformatf("iss_ready fell after pkt_in_ready was low for %0d clk_fe cycles, not 2",
                     fe_ready_low_edges));
    prev_iss_ready = iss_ready;

    if (!rst_cu_n) begin
      if (!in_reset) begin
        in_reset   = 1;
        ready_fell = 0;
      end
      if (!iss_ready)
        ready_fell = 1;
      clear_reference();
      was_active = 0;
    end else if (in_reset && !iss_ready) begin
      // Out of the pin reset, waiting for the engine
      ready_fell = 1;
    end else if (in_reset) begin
      in_reset = 0;
      if (!ready_fell && first_reset_done)
        fail("iss_ready did not fall during rst_cu_n");
      first_reset_done = 1;
      reset_done_once = 1;
      reset_seen = 1;
      if (iss_stop_req || lsu_ret_discard)
        fail($sformatf("after rst_cu_n: iss_stop_req %0d lsu_ret_discard %0d, expected 0", iss_stop_req,
                       lsu_ret_discard));
    end

    if (reset_seen && !in_reset) begin
      if (lsu_ready != iss_ready)
        fail($sformatf("lsu_ready %0d and iss_ready %0d differ", lsu_ready, iss_ready));
      if (!iss_ready)
        fail("iss_ready low with rst_cu_n high after the engine left reset");
    end

    // The models leave reset at the pin, so a request the engine still shows
    // after that, while iss_ready is low, would reach a live L1.
    if (first_reset_done && !iss_ready && rst_cu_n && in_reset) begin
      if (mem_req_valid || lsu_rpl_valid || rf_rd_en || rf_wr_en || iss_inst_wr_valid ||
          iss_ws_rd_en || iss_ws_wr_en)
        fail($sformatf("a request output is valid while the engine is in reset: mem %0d rpl %0d rf_rd %0d rf_wr %0d inst_wr %0d ws_rd %0d ws_wr %0d",
                       mem_req_valid, lsu_rpl_valid, rf_rd_en, rf_wr_en, iss_inst_wr_valid, iss_ws_rd_en, iss_ws_wr_en));
    end

    if (reset_seen && !in_reset && iss_ready) begin
      trace_cycle(k);

      // Credits
      if (mem_req_valid) begin
        if (mem_credits <= 0)
          fail("mem_req_valid with no L1 credit");
        mem_credits--;
        if (mem_req_addr[5:0] != 6'h0)
          fail($sformatf("mem_req_addr %h is not line aligned", mem_req_addr));
      end
      if (mem_req_credit)
        mem_credits++;
      if (lsu_rpl_valid) begin
        if (rpl_credits <= 0)
          fail("lsu_rpl_valid with no replay credit");
        rpl_credits--;
      end
      if (lsu_rpl_credit)
        rpl_credits++;

      // Handshake order
      if (iss_stop_req && !prev_stop_req && prev_ack)
        fail("iss_stop_req rose while iss_stop_ack was high");

      // Start of an operation
      if (op_kind == OP_NONE) begin
        if (mon_state == ST_RUN && ((iss_stop_req && !prev_stop_req) || mem_req_valid))
          void'(start_op(OPK_SAVE, k));
        else if (mon_state == ST_STOPPED && mem_req_valid)
          void'(start_op(OPK_RESTORE, k));
      end

      if (op_kind == OPK_RESTORE && !lsu_ret_discard && prev_discard && r_discard_fall < 0)
        restore_discard_fall(k);

      count_cases(k);
      update_reference(k);

      case (op_kind)
        OPK_SAVE:    track_save(k);
        OPK_RESTORE: track_restore(k);
        default: begin
          bit stopped;
          stopped = mon_state == ST_STOPPED;
          if (iss_stop_req != stopped || lsu_ret_discard != stopped)
            fail($sformatf("state %0d with no command running: iss_stop_req %0d lsu_ret_discard %0d",
                           mon_state, iss_stop_req, lsu_ret_discard));
          if (rf_rd_en || rf_wr_en || iss_inst_wr_valid || iss_ws_rd_en || iss_ws_wr_en || lsu_rpl_valid)
            fail("register-file, slot, warp-state or replay traffic with no command running");
        end
      endcase

      if (!iss_stop_ack && prev_ack && ack_fall_tag >= 0) begin
        restore_ack_fall[ack_fall_tag] = k;
        ack_fall_tag = -1;
      end

      prev_discard  = lsu_ret_discard;
      prev_ack      = iss_stop_ack;
      prev_stop_req = iss_stop_req;
      was_active    = 1;
    end else begin
      prev_discard  = 0;
      prev_ack      = 0;
      prev_stop_req = 0;
    end

    cu_cycle = cu_cycle + 1;
  end

endmodule
