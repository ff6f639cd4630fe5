// ----------------------------------------------------------------------------
// sukkur_pre_tb_pkg.sv : testbench constants, shared model state, checkers
// ----------------------------------------------------------------------------
package sukkur_pre_tb_pkg;

  // --------------------------------------------------------------------------
  // Engine parameters
  // --------------------------------------------------------------------------
  localparam int SB_ENTRIES      = 512;
  localparam int IDX_W           = 9;
  localparam int SLOTS           = 256;
  localparam int WS_WORDS        = 128;
  localparam int RF_ROWS         = 2048;
  localparam int MEM_CREDITS     = 32;
  localparam int LSU_RPL_CREDITS = 16;
  localparam int CUT_DELAY_RESET = 12;
  localparam int SCAN_CHAINS     = 32;
  localparam realtime FE_PERIOD  = 1.25;

  // --------------------------------------------------------------------------
  // Save area
  // --------------------------------------------------------------------------
  localparam int LINE_HEADER = 0;
  localparam int LINE_RF     = 1;
  localparam int LINE_REC    = 4097;
  localparam int LINE_STATE  = 4353;
  localparam int LINE_SLOT   = 4355;
  localparam int LINE_BITMAP = 4419;
  localparam int LINE_WS     = 4420;
  localparam int AREA_LINES  = 4436;

  localparam logic [31:0] HEADER_MAGIC   = 32'h5350_5245;
  localparam logic [7:0]  FORMAT_VERSION = 8'd1;

  // --------------------------------------------------------------------------
  // Packets and events
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_SET_BASE = 4'd1;
  localparam logic [3:0] OP_PREEMPT  = 4'd2;
  localparam logic [3:0] OP_RESTORE  = 4'd3;
  localparam logic [3:0] OP_STATUS   = 4'd4;
  localparam logic [3:0] OP_CONFIG   = 4'd5;

  localparam int EV_SAVE_DONE    = 1;
  localparam int EV_RESTORE_DONE = 2;
  localparam int EV_ERROR        = 3;
  localparam int EV_STATUS       = 4;

  localparam int ST_RUN       = 0;
  localparam int ST_SAVING    = 1;
  localparam int ST_STOPPED   = 2;
  localparam int ST_RESTORING = 3;

  localparam int ER_NONE         = 0;
  localparam int ER_BAD_OPCODE   = 1;
  localparam int ER_NOT_RUNNING  = 2;
  localparam int ER_NOT_STOPPED  = 3;
  localparam int ER_BAD_HEADER   = 4;
  localparam int ER_PROTOCOL     = 5;
  localparam int ER_BAD_REGISTER = 6;

  // --------------------------------------------------------------------------
  // Instruction encoding of the issue-stage model
  // --------------------------------------------------------------------------
  // bits 95:94 kind, 93:89 warp, 88:83 register, 82:47 line, 46:0 filler
  localparam logic [1:0] KIND_ALU   = 2'd0;
  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  longint cu_cycle;
  longint fe_cycle;
  longint cu_cycle_at_fe_edge;
  bit     trace_on;
  int     cu_reset_epoch;
  bit     reset_done_once;
  int     fe_reset_epoch;
  int     error_count;
  int     error_limit = 20;
  string  test_name;

  // --------------------------------------------------------------------------
  // Model knobs, set by the test
  // --------------------------------------------------------------------------
  int  iss_enable;              // issue new instructions
  int  iss_issue_pct;           // chance of an issue in a cycle
  int  iss_load_pct;            // share of loads among issues
  int  iss_store_pct;           // share of stores among issues
  int  iss_cmpl_lanes;          // completions a cycle, 1 or 2
  int  iss_cmpl_lag;            // report lag after write-back, upper bound
  int  iss_reuse_pct;           // reissue a slot in its completion cycle
  int  iss_ack_delay;           // cycles from stop condition to iss_stop_ack
  int  iss_ack_fall;            // 0 random 1..16, else fixed delay
  int  iss_ws_mutate;           // change warp state while running
  int  iss_first_access;        // issue in the first cycle iss_ready is high

  int  lsu_lat_min;             // record to return tag
  int  lsu_lat_max;
  int  lsu_tag_lanes;           // return tags a cycle, 1..4
  int  lsu_dup_pct;             // chance of a repeated tag in one cycle
  int  lsu_wr_fixed;            // 0 random 1..8, else register write delay
  int  lsu_reuse_pct;           // reuse an entry freed this or last cycle
  int  lsu_burst;               // hold returns and release them four a cycle
  int  lsu_rpl_credit_delay;    // 0 random 1..10, else fixed
  longint lsu_rpl_credit_hold;  // no replay credit before this cycle
  longint lsu_idle_hold;        // lsu_idle low before this cycle

  int  l1_credit_fixed;         // 0 random 1..26, else fixed delay
  int  l1_rsp_mode;             // 0 in order, 1 random, 2 newest first, 3 low halves first
  int  l1_lat_max;              // response latency bound, at most 32

  int  fe_gap_pct;              // chance of an idle cycle between packets
  int  fe_evt_ready_pct;        // chance of pkt_evt_ready in a cycle
  int  fe_reset_lag;            // clk_fe edges the front end runs on after rst_fe_n falls

  // --------------------------------------------------------------------------
  // Register file, warp state and memory contents
  // --------------------------------------------------------------------------
  typedef struct {
    int            row;
    logic [1023:0] data;
    longint        visible;
  } rf_write_t;

  logic [1023:0] rf_rows [RF_ROWS];
  rf_write_t     rf_pending [$];
  longint        rf_last_write;

  logic [63:0]   ws_words [WS_WORDS];
  logic [511:0]  mem_lines [longint];
  bit            l1_rsp_now;
  bit            l1_rsp_write;
  longint        l1_rsp_line;
  int            line_version [longint];

  // --------------------------------------------------------------------------
  // Messages between the issue-stage and load-store models
  // --------------------------------------------------------------------------
  typedef struct {
    int           slot;
    logic [95:0]  inst;
    logic [35:0]  line;
    int           latency;
    longint       seq;
    longint       ready;
  } mem_op_t;

  // Directed instructions, issued ahead of random ones
  typedef struct {
    logic [1:0]   kind;
    int           row;
    logic [35:0]  line;
    int           latency;
    int           lines;
  } directed_t;

  directed_t iss_directed_q [$];
  longint    lsu_release_at;

  typedef struct {
    int     slot;
    int     row;
    bit     replayed;
    longint ready;
  } done_t;

  mem_op_t lsu_load_q [$];
  mem_op_t lsu_store_q [$];
  done_t   lsu_done_q [$];
  int      lsu_free_entries;
  int      lsu_rec_backlog;
  int      lsu_stores_active;
  int      lsu_applied_open;
  int      replay_count [RF_ROWS];
  longint  inst_seq;

  int      iss_orphan_ok;           // results for slots not in flight are ignored

  // Cases seen at the ports
  int      cov_reuse_same;
  int      cov_reuse_next;
  int      cov_issue_cmpl_same;
  int      cov_tags_before_f;
  int      cov_tags_dropped;
  int      cov_cmpl_after_ack;
  int      cov_first_access;
  int      cov_dup_tags;

  // Directed injections
  int      inject_record_after_ack;     // one record after iss_stop_ack
  int      inject_cmpl_after_cut;       // one completion after the cut
  int      inject_cmpl_slot;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    longint      cu_cycle;
    realtime     at;
  } pkt_log_t;

  logic [63:0] fe_tx_q [$];
  pkt_log_t    fe_accepted [$];
  int          fe_evt_count;
  bit          evt_seen [256];

  // --------------------------------------------------------------------------
  // Expected events
  // --------------------------------------------------------------------------
  typedef struct {
    int code;
    int tag;
    int state;
    int state_alt;
    int error;
    int info;
    bit optional;
    realtime accepted_at;
  } evt_exp_t;

  evt_exp_t evt_expected [$];
  int       exp_last_error;
  longint   save_ack_cycle [256];
  int       save_cycles_max;
  int       save_cycles_count;
  longint   restore_start_cycle [256];
  longint   save_end_cycle [256];
  longint   restore_ack_fall [256];
  int       restore_cycles_max;

  // --------------------------------------------------------------------------
  // Operations the scoreboard expects, in packet order
  // --------------------------------------------------------------------------
  localparam int OPK_SAVE    = 1;
  localparam int OPK_RESTORE = 2;

  typedef struct {
    int          kind;
    logic [41:0] base;
    int          tag;
    int          cut_delay;
    realtime     accepted_at;
  } op_t;

  op_t     op_expected [$];
  int      cut_delay_now;
  int      mon_op_tag;
  realtime mon_op_accepted_at;

  // Engine state as predicted from the accepted packets
  int          pred_state;
  logic [41:0] pred_base;
  int          pred_cut_delay;
  int          pred_protocol_next;
  bit          pred_area_valid [longint];
  bit          pkt_window_open;
  int          window_tags [$];
  int          fe_ready_low_edges;
  int          fe_ready_watch;
  realtime     iss_ready_rise_at;
  realtime     fe_ready_lead_min;
  int          fe_ready_rises;
  realtime     cu_reset_fall_at;
  bit          cu_reset_pin_low;
  realtime     pred_accepted_at;
  longint mon_cut_cycle;
  longint mon_freeze_cycle;
  longint mon_ack_cycle;
  longint mon_first_read;          // first rf_rd_en or iss_ws_rd_en of a save
  longint mon_stopreq_fall;
  longint mon_discard_fall;
  int     mon_saves_done;
  int     mon_restores_done;
  int     mon_restores_refused;
  int     mon_op_active;
  int     mon_state;
  int     mon_body_writes;
  int     mon_body_reads;
  int     mon_replays;
  longint mon_first_replay;
  longint mon_last_replay;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string msg);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH ERROR cycle %0d: %s", cu_cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("INFO cycle %0d: %s", cu_cycle, msg);
  endfunction

  function automatic void trace(longint cycle, string msg);
    if (trace_on)
      $display("TRACE %0d %s", cycle, msg);
  endfunction

  // --------------------------------------------------------------------------
  // Random data
  // --------------------------------------------------------------------------
  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] rand512();
    return {rand256(), rand256()};
  endfunction

  function automatic logic [1023:0] rand1024();
    return {rand512(), rand512()};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // Load data follows the line and its store count, so program order shows
  function automatic logic [1023:0] load_value(logic [35:0] line, int version);
    logic [1023:0] value;
    logic [63:0]   seed;
    seed = {28'h0, line} ^ (64'(version) << 40) ^ 64'h5a5a_0000_0000_0001;
    for (int i = 0; i < 16; i++) begin
      seed = mix64(seed + 64'(i));
      value[64*i +: 64] = seed;
    end
    return value;
  endfunction

  function automatic logic [511:0] untouched_line(longint line);
    logic [511:0] value;
    logic [63:0]  seed;
    seed = 64'(line) ^ 64'h0bad_cafe_0000_0000;
    for (int i = 0; i < 8; i++) begin
      seed = mix64(seed + 64'(i));
      value[64*i +: 64] = seed;
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Register file writes from the load-store and issue models
  // --------------------------------------------------------------------------
  function automatic void rf_late_write(int row, logic [1023:0] data, longint write_cycle);
    rf_write_t w;
    w.row     = row;
    w.data    = data;
    w.visible = write_cycle + 4;
    rf_pending.push_back(w);
    if (write_cycle > rf_last_write)
      rf_last_write = write_cycle;
  endfunction

  function automatic void rf_commit(longint now);
    int i;
    i = 0;
    while (i < rf_pending.size()) begin
      if (rf_pending[i].visible <= now) begin
        rf_rows[rf_pending[i].row] = rf_pending[i].data;
        rf_pending.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void rf_scramble();
    for (int r = 0; r < RF_ROWS; r++)
      rf_rows[r] = rand1024();
  endfunction

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  function automatic logic [511:0] mem_read(longint line);
    if (mem_lines.exists(line))
      return mem_lines[line];
    return untouched_line(line);
  endfunction

  function automatic logic [511:0] header_line(bit valid);
    logic [511:0] value;
    value         = '0;
    value[31:0]   = valid ? HEADER_MAGIC : 32'h0;
    value[47:32]  = 16'(SB_ENTRIES);
    value[63:48]  = 16'(AREA_LINES);
    value[71:64]  = FORMAT_VERSION;
    return value;
  endfunction

  function automatic bit header_ok(logic [511:0] value);
    return value[31:0] == HEADER_MAGIC && value[47:32] == 16'(SB_ENTRIES) &&
           value[63:48] == 16'(AREA_LINES) && value[71:64] == FORMAT_VERSION;
  endfunction

  function automatic longint base_line(logic [41:0] base);
    return longint'(base[41:6]);
  endfunction

  // --------------------------------------------------------------------------
  // Packets and expected events
  // --------------------------------------------------------------------------
  function automatic logic [63:0] packet(logic [3:0] op, int tag, logic [47:0] arg);
    return {op, 4'h0, 8'(tag), arg};
  endfunction

  function automatic void expect_event(int code, int tag, int state, int error, int info,
                                       bit optional = 0, int state_alt = -1);
    evt_exp_t e;
    e.code        = code;
    e.tag         = tag;
    e.state       = state;
    e.state_alt   = state_alt;
    e.error       = error;
    e.info        = info;
    e.optional    = optional;
    e.accepted_at = pred_accepted_at;
    evt_expected.push_back(e);
    evt_seen[tag] = 0;
  endfunction

  function automatic bit event_matches(evt_exp_t e, logic [31:0] data);
    return int'(data[31:28]) == e.code && int'(data[27:20]) == e.tag &&
           (int'(data[19:16]) == e.state || int'(data[19:16]) == e.state_alt) &&
           int'(data[15:8]) == e.error && int'(data[7:0]) == e.info;
  endfunction

  function automatic string event_text(logic [31:0] data);
    return $sformatf("code %0d tag %0d state %0d error %0d info %0d",
                     data[31:28], data[27:20], data[19:16], data[15:8], data[7:0]);
  endfunction

  // Every pending expectation becomes optional, as after a reset
  function automatic void events_may_be_lost();
    for (int i = 0; i < evt_expected.size(); i++)
      evt_expected[i].optional = 1;
  endfunction

  function automatic void event_forbid(int tag);
    int i;
    i = 0;
    while (i < evt_expected.size()) begin
      if (evt_expected[i].tag == tag)
        evt_expected.delete(i);
      else
        i++;
    end
  endfunction

  function automatic void event_check(logic [31:0] data, longint first_valid_cycle);
    bit done;
    int tag;
    tag = int'(data[27:20]);
    done = 0;
    while (!done && evt_expected.size() > 0) begin
      if (event_matches(evt_expected[0], data)) begin
        evt_expected.pop_front();
        done = 1;
      end else if (evt_expected[0].optional) begin
        evt_expected.pop_front();
      end else begin
        break;
      end
    end
    if (!done) begin
      if (evt_expected.size() > 0)
        fail($sformatf("pkt_evt: event %s, expected code %0d tag %0d state %0d error %0d info %0d",
                       event_text(data), evt_expected[0].code, evt_expected[0].tag,
                       evt_expected[0].state, evt_expected[0].error, evt_expected[0].info));
      else
        fail($sformatf("pkt_evt: unexpected event %s", event_text(data)));
    end
    evt_seen[tag] = 1;
    if (int'(data[31:28]) == EV_SAVE_DONE && save_end_cycle[tag] >= 0 &&
        first_valid_cycle <= save_end_cycle[tag])
      fail($sformatf("pkt_evt: SAVE_DONE tag %0d valid at cycle %0d, before the valid header's acknowledgement at %0d",
                     tag, first_valid_cycle, save_end_cycle[tag]));
    if (int'(data[31:28]) == EV_SAVE_DONE && done && save_end_cycle[tag] < 0)
      fail($sformatf("pkt_evt: SAVE_DONE tag %0d before the valid header was acknowledged", tag));
    if (int'(data[31:28]) == EV_RESTORE_DONE && done &&
        (restore_ack_fall[tag] < 0 || first_valid_cycle <= restore_ack_fall[tag]))
      fail($sformatf("pkt_evt: RESTORE_DONE tag %0d valid at cycle %0d before iss_stop_ack was low", tag,
                     first_valid_cycle));
    if (int'(data[31:28]) == EV_SAVE_DONE && save_ack_cycle[tag] >= 0) begin
      int cycles;
      cycles = int'(first_valid_cycle - save_ack_cycle[tag]);
      note($sformatf("save tag %0d: %0d cycles from iss_stop_ack to SAVE_DONE", tag, cycles));
      if (cycles > save_cycles_max)
        save_cycles_max = cycles;
      save_cycles_count++;
      save_ack_cycle[tag] = -1;
    end
    if (int'(data[31:28]) == EV_RESTORE_DONE && restore_start_cycle[tag] >= 0) begin
      int cycles;
      cycles = int'(first_valid_cycle - restore_start_cycle[tag]);
      note($sformatf("restore tag %0d: %0d cycles from the header read to RESTORE_DONE", tag, cycles));
      if (cycles > restore_cycles_max)
        restore_cycles_max = cycles;
      restore_start_cycle[tag] = -1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Accepted packets give the expected operations and events, in order
  // --------------------------------------------------------------------------
  function automatic void accept_packet(logic [63:0] data, realtime at);
    int          op;
    int          tag;
    logic [47:0] arg;
    longint      line;
    op  = int'(data[63:60]);
    tag = int'(data[55:48]);
    arg = data[47:0];
    pred_accepted_at = at;

    // Discarded in the window after a reset
    if (pkt_window_open) begin
      window_tags.push_back(tag);
      return;
    end

    case (op)
      OP_SET_BASE: pred_base = {arg[41:12], 12'h0};
      OP_PREEMPT: begin
        if (pred_state == ST_RUN) begin
          op_t o;
          o.kind        = OPK_SAVE;
          o.base        = pred_base;
          o.tag         = tag;
          o.cut_delay   = pred_cut_delay;
          o.accepted_at = at;
          op_expected.push_back(o);
          if (pred_protocol_next != 0) begin
            expect_event(EV_ERROR, tag, ST_STOPPED, ER_PROTOCOL, 0);
            exp_last_error = ER_PROTOCOL;
            pred_protocol_next = 0;
          end
          expect_event(EV_SAVE_DONE, tag, ST_STOPPED, 0, 0);
          pred_state = ST_STOPPED;
          pred_area_valid[base_line(pred_base)] = 1;
        end else begin
          expect_event(EV_ERROR, tag, pred_state, ER_NOT_RUNNING, 0);
          exp_last_error = ER_NOT_RUNNING;
        end
      end
      OP_RESTORE: begin
        if (pred_state == ST_STOPPED) begin
          op_t o;
          bit  valid;
          line  = base_line(pred_base);
          valid = pred_area_valid.exists(line) ? pred_area_valid[line] : header_ok(mem_read(line));
          o.kind        = OPK_RESTORE;
          o.base        = pred_base;
          o.tag         = tag;
          o.cut_delay   = pred_cut_delay;
          o.accepted_at = at;
          op_expected.push_back(o);
          if (valid) begin
            expect_event(EV_RESTORE_DONE, tag, ST_RUN, 0, 0);
            pred_state = ST_RUN;
          end else begin
            expect_event(EV_ERROR, tag, ST_STOPPED, ER_BAD_HEADER, 0);
            exp_last_error = ER_BAD_HEADER;
          end
        end else begin
          expect_event(EV_ERROR, tag, pred_state, ER_NOT_STOPPED, 0);
          exp_last_error = ER_NOT_STOPPED;
        end
      end
      OP_STATUS: expect_event(EV_STATUS, tag, pred_state, 0, exp_last_error);
      OP_CONFIG: begin
        if (arg[47:40] == 8'd0) begin
          pred_cut_delay = int'(arg[7:0]);
        end else begin
          expect_event(EV_ERROR, tag, pred_state, ER_BAD_REGISTER, 0);
          exp_last_error = ER_BAD_REGISTER;
        end
      end
      default: begin
        expect_event(EV_ERROR, tag, pred_state, ER_BAD_OPCODE, 0);
        exp_last_error = ER_BAD_OPCODE;
      end
    endcase
  endfunction

  // rst_cu_n aborts the running command, and its event never comes
  function automatic void cu_reset_fall(realtime at);
    cu_reset_epoch++;
    cu_reset_fall_at = at;
    cu_reset_pin_low = 1;
    if (mon_op_active != 0)
      event_forbid(mon_op_tag);
    events_may_be_lost();
    op_expected.delete();
    pred_area_valid.delete();
    pred_state         = ST_RUN;
    pred_base          = '0;
    pred_cut_delay     = CUT_DELAY_RESET;
    pred_protocol_next = 0;
    exp_last_error     = 0;
    pkt_window_open    = 1;
    fe_ready_watch     = 0;
  endfunction

  // A save or restore that still has 16 lines to move cannot end within the
  // few clk_cu cycles that the event FIFO takes to stop.
  function automatic bit op_far_from_end();
    if (mon_op_active == 0)
      return 0;
    if (mon_state == ST_SAVING)
      return mon_body_writes + 16 < AREA_LINES - 1;
    return mon_body_reads + 16 < AREA_LINES - 1;
  endfunction

  // rst_fe_n lets the running command finish, but its event is lost. A packet
  // that can only start after the event FIFO has stopped answers once the
  // reset ends, so the events of packets queued behind a save or restore that
  // runs on, or accepted less than two clk_fe cycles before the fall, stay
  // required. Every other pending event may be lost.
  function automatic void fe_reset_fall(realtime at);
    bit behind_op;
    fe_reset_epoch++;
    behind_op = op_far_from_end();
    if (mon_op_active != 0)
      event_forbid(mon_op_tag);
    foreach (evt_expected[i]) begin
      bit waits;
      waits = at - evt_expected[i].accepted_at < 2 * FE_PERIOD ||
              (behind_op && evt_expected[i].accepted_at > mon_op_accepted_at);
      if (cu_reset_pin_low || !waits)
        evt_expected[i].optional = 1;
    end
    pkt_window_open = 1;
    fe_ready_watch  = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Start of run
  // --------------------------------------------------------------------------
  function automatic void init_state();
    cu_cycle = 0;
    fe_cycle = 0;
    cu_cycle_at_fe_edge = 0;
    error_count = 0;
    cu_reset_epoch = 0;
    reset_done_once = 0;
    fe_reset_epoch = 0;
    rf_pending.delete();
    rf_last_write = 0;
    mem_lines.delete();
    line_version.delete();
    lsu_load_q.delete();
    lsu_store_q.delete();
    lsu_done_q.delete();
    lsu_free_entries = SB_ENTRIES;
    lsu_rec_backlog = 0;
    lsu_stores_active = 0;
    lsu_applied_open = 0;
    inst_seq = 0;
    inject_record_after_ack = 0;
    inject_cmpl_after_cut = 0;
    iss_orphan_ok = 0;
    cov_reuse_same = 0;
    cov_reuse_next = 0;
    cov_issue_cmpl_same = 0;
    cov_tags_before_f = 0;
    cov_tags_dropped = 0;
    cov_cmpl_after_ack = 0;
    cov_first_access = 0;
    cov_dup_tags = 0;
    inject_cmpl_slot = 0;
    fe_tx_q.delete();
    fe_accepted.delete();
    fe_evt_count = 0;
    evt_expected.delete();
    exp_last_error = 0;
    save_cycles_max = 0;
    save_cycles_count = 0;
    restore_cycles_max = 0;
    op_expected.delete();
    cut_delay_now = CUT_DELAY_RESET;
    mon_op_tag = 0;
    pred_state = ST_RUN;
    pred_base = '0;
    pred_cut_delay = CUT_DELAY_RESET;
    pred_protocol_next = 0;
    pred_area_valid.delete();
    pkt_window_open = 0;
    window_tags.delete();
    fe_ready_low_edges = 0;
    fe_ready_watch = -1;
    iss_ready_rise_at = 0;
    fe_ready_lead_min = 1.0e9;
    fe_ready_rises = 0;
    cu_reset_fall_at = 0;
    cu_reset_pin_low = 0;
    pred_accepted_at = 0;
    mon_op_accepted_at = 0;
    mon_first_read = -1;
    iss_directed_q.delete();
    lsu_release_at = -1;
    mon_cut_cycle = -1;
    mon_freeze_cycle = -1;
    mon_ack_cycle = -1;
    mon_stopreq_fall = -1;
    mon_discard_fall = -1;
    mon_saves_done = 0;
    mon_restores_done = 0;
    mon_restores_refused = 0;
    mon_op_active = 0;
    mon_state = ST_RUN;
    mon_body_writes = 0;
    mon_body_reads = 0;
    mon_replays = 0;
    mon_first_replay = -1;
    mon_last_replay = -1;
    for (int i = 0; i < 256; i++) begin
      evt_seen[i] = 0;
      save_ack_cycle[i] = -1;
      restore_start_cycle[i] = -1;
      save_end_cycle[i] = -1;
      restore_ack_fall[i] = -1;
    end
    for (int r = 0; r < RF_ROWS; r++) begin
      rf_rows[r] = rand1024();
      replay_count[r] = 0;
    end
    for (int w = 0; w < WS_WORDS; w++)
      ws_words[w] = {$urandom, $urandom};

    iss_enable = 0;
    iss_issue_pct = 80;
    iss_load_pct = 70;
    iss_store_pct = 0;
    iss_cmpl_lanes = 2;
    iss_cmpl_lag = 4;
    iss_reuse_pct = 0;
    iss_ack_delay = 0;
    iss_ack_fall = 0;
    iss_ws_mutate = 1;
    iss_first_access = 1;
    lsu_lat_min = 8;
    lsu_lat_max = 60;
    lsu_tag_lanes = 4;
    lsu_dup_pct = 0;
    lsu_wr_fixed = 0;
    lsu_reuse_pct = 0;
    lsu_burst = 0;
    lsu_rpl_credit_delay = 0;
    lsu_rpl_credit_hold = 0;
    lsu_idle_hold = 0;
    l1_credit_fixed = 0;
    l1_rsp_mode = 1;
    l1_lat_max = 32;
    fe_gap_pct = 30;
    fe_evt_ready_pct = 70;
    fe_reset_lag = 0;
  endfunction

endpackage
