// ----------------------------------------------------------------------------
// tb_issue_stage.sv : issue-stage model, slots, completions, stop handshake
// ----------------------------------------------------------------------------
module tb_issue_stage
  import sukkur_pre_tb_pkg::*;
(
  input  logic         clk_cu,
  input  logic         rst_cu_n,
  input  logic         iss_ready,
  input  logic         iss_stop_req,
  output logic         iss_stop_ack,
  output logic         iss_issue_valid,
  output logic [7:0]   iss_issue_slot,
  output logic [95:0]  iss_issue_inst,
  output logic [1:0]   iss_cmpl_valid,
  output logic [15:0]  iss_cmpl_slot,
  output logic         iss_cmpl_idle,
  input  logic         iss_inst_wr_valid,
  input  logic [7:0]   iss_inst_wr_slot,
  input  logic [95:0]  iss_inst_wr_data,
  input  logic         iss_ws_rd_en,
  input  logic         iss_ws_wr_en,
  input  logic [6:0]   iss_ws_addr,
  output logic [63:0]  iss_ws_rd_data,
  input  logic [63:0]  iss_ws_wr_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int     slot;
    int     row;
    longint wb;
  } alu_t;

  typedef struct {
    int     slot;
    longint ready;
  } cmpl_t;

  bit          busy [SLOTS];
  logic [95:0] inst_of [SLOTS];
  int          row_of [SLOTS];
  bit          restored_load [SLOTS];
  bit          reissue_store [SLOTS];
  int          loads_open [SLOTS];
  bit          reg_busy [RF_ROWS];
  alu_t        alu_q [$];
  cmpl_t       cmpl_q [$];
  int          gated_q [$];
  int          free_slots;
  bit          released;

  logic        ack;
  int          ack_wait;
  int          fall_wait;
  int          stop_seen;
  bit          stopped_context;
  bit          was_ready;
  bit          late_cmpl_armed;

  logic        ws_rd_valid [2];
  logic [6:0]  ws_rd_addr [2];

  // Completions of restored instructions issued since the restore
  int          restored_open;

  task automatic clear_state();
    for (int s = 0; s < SLOTS; s++) begin
      busy[s]          = 0;
      restored_load[s] = 0;
      reissue_store[s] = 0;
      row_of[s]        = 0;
      loads_open[s]    = 0;
    end
    for (int r = 0; r < RF_ROWS; r++)
      reg_busy[r] = 0;
    alu_q.delete();
    cmpl_q.delete();
    gated_q.delete();
    free_slots    = SLOTS;
    restored_open = 0;
    released      = 0;
  endtask

  initial begin
    iss_stop_ack    = 0;
    iss_issue_valid = 0;
    iss_issue_slot  = '0;
    iss_issue_inst  = '0;
    iss_cmpl_valid  = '0;
    iss_cmpl_slot   = '0;
    iss_cmpl_idle   = 1;
    iss_ws_rd_data  = '0;
    ack             = 0;
    ack_wait        = 0;
    fall_wait       = 0;
    stop_seen       = 0;
    stopped_context = 0;
    was_ready       = 0;
    late_cmpl_armed = 0;
    ws_rd_valid[0]  = 0;
    ws_rd_valid[1]  = 0;
    ws_rd_addr[0]   = '0;
    ws_rd_addr[1]   = '0;
    clear_state();
  end

  function automatic int pick_free_slot();
    int start;
    if (free_slots == 0)
      return -1;
    start = rand_range(0, SLOTS - 1);
    for (int i = 0; i < SLOTS; i++)
      if (!busy[(start + i) % SLOTS])
        return (start + i) % SLOTS;
    return -1;
  endfunction

  function automatic int pick_free_row();
    int row;
    for (int tries = 0; tries < 16; tries++) begin
      row = rand_range(0, RF_ROWS - 1);
      if (!reg_busy[row])
        return row;
    end
    return -1;
  endfunction

  function automatic logic [95:0] make_inst(logic [1:0] kind, int row, logic [35:0] line);
    logic [95:0] inst;
    inst        = {$urandom, $urandom, $urandom};
    inst[95:94] = kind;
    inst[93:83] = 11'(row);
    inst[82:47] = line;
    return inst;
  endfunction

  // Loads and stores share a small set of lines so that they meet
  function automatic logic [35:0] pick_line();
    return 36'h0_1000_0000 + 36'(rand_range(0, 63));
  endfunction

  function automatic void occupy(int slot, logic [95:0] inst, int row);
    if (!busy[slot])
      free_slots--;
    busy[slot]    = 1;
    inst_of[slot] = inst;
    row_of[slot]  = row;
    if (row >= 0)
      reg_busy[row] = 1;
  endfunction

  function automatic void release_slot(int slot);
    if (busy[slot])
      free_slots++;
    busy[slot] = 0;
    if (row_of[slot] >= 0)
      reg_busy[row_of[slot]] = 0;
    row_of[slot] = -1;
    if (restored_load[slot] || reissue_store[slot])
      restored_open--;
    restored_load[slot] = 0;
    reissue_store[slot] = 0;
  endfunction

  always @(negedge clk_cu) begin
    if (!rst_cu_n) begin
      clear_state();
      ack             = 0;
      ack_wait        = 0;
      fall_wait       = 0;
      stop_seen       = 0;
      stopped_context = 0;
      was_ready       = 0;
      late_cmpl_armed = 0;
      ws_rd_valid[0]  = 0;
      ws_rd_valid[1]  = 0;
      iss_stop_ack    <= 0;
      iss_issue_valid <= 0;
      iss_cmpl_valid  <= '0;
      iss_cmpl_idle   <= 1;
    end else if (!iss_ready) begin
      // Nothing is sent while the engine is in reset
      iss_issue_valid <= 0;
      iss_cmpl_valid  <= '0;
      was_ready       = 0;
    end else begin
      bit          issued;
      int          issue_slot;
      logic [95:0] issue_inst;
      int          lanes;
      int          cmpl_slots [2];
      int          freed_now [$];
      bit          first_cycle;

      freed_now.delete();
      first_cycle = !was_ready;
      was_ready   = 1;

      // Warp-state port: reads return two cycles later
      iss_ws_rd_data <= ws_rd_valid[1] ? ws_words[ws_rd_addr[1]] : {$urandom, $urandom};
      ws_rd_valid[1] = ws_rd_valid[0];
      ws_rd_addr[1]  = ws_rd_addr[0];
      ws_rd_valid[0] = iss_ws_rd_en;
      ws_rd_addr[0]  = iss_ws_addr;

      // Restore writes
      if ((iss_ws_wr_en || iss_inst_wr_valid) && stopped_context) begin
        clear_state();
        stopped_context = 0;
      end
      if (iss_ws_wr_en)
        ws_words[iss_ws_addr] = iss_ws_wr_data;
      if (iss_inst_wr_valid) begin
        int          slot;
        logic [95:0] inst;
        slot = int'(iss_inst_wr_slot);
        inst = iss_inst_wr_data;
        if (busy[slot])
          release_slot(slot);
        case (inst[95:94])
          KIND_LOAD: begin
            occupy(slot, inst, int'(inst[93:83]));
            restored_load[slot] = 1;
            restored_open++;
          end
          KIND_STORE: begin
            occupy(slot, inst, -1);
            reissue_store[slot] = 1;
            restored_open++;
          end
          default: begin
            occupy(slot, inst, -1);
            cmpl_q.push_back('{slot: slot, ready: cu_cycle + 1});
          end
        endcase
      end

      // Memory results from the load-store model
      while (lsu_done_q.size() > 0 && lsu_done_q[0].ready <= cu_cycle) begin
        done_t d;
        d = lsu_done_q.pop_front();
        lsu_applied_open--;
        // The replay count of a register falls when its data is written
        if (d.replayed && replay_count[d.row] > 0)
          replay_count[d.row]--;
        if (!busy[d.slot]) begin
          if (iss_orphan_ok == 0)
            fail($sformatf("load-store result for slot %0d, which is not in flight", d.slot));
        end else if (restored_load[d.slot]) begin
          bit queued;
          queued = 0;
          foreach (gated_q[i])
            if (gated_q[i] == d.slot)
              queued = 1;
          if (!queued)
            gated_q.push_back(d.slot);
        end else begin
          if (loads_open[d.slot] > 0)
            loads_open[d.slot]--;
          if (loads_open[d.slot] == 0)
            cmpl_q.push_back('{slot: d.slot, ready: cu_cycle + rand_range(0, iss_cmpl_lag)});
        end
      end

      // A replayed load completes once issue has been released and its
      // register has no replayed load left.
      if (!iss_stop_req)
        released = 1;
      for (int i = 0; i < gated_q.size(); ) begin
        int slot;
        slot = gated_q[i];
        if (released && replay_count[row_of[slot]] == 0) begin
          cmpl_q.push_back('{slot: slot, ready: cu_cycle});
          gated_q.delete(i);
        end else begin
          i++;
        end
      end

      // Arithmetic write-back
      for (int i = 0; i < alu_q.size(); ) begin
        if (alu_q[i].wb <= cu_cycle) begin
          rf_late_write(alu_q[i].row, rand1024(), cu_cycle);
          cmpl_q.push_back('{slot: alu_q[i].slot, ready: cu_cycle + rand_range(0, iss_cmpl_lag)});
          alu_q.delete(i);
        end else begin
          i++;
        end
      end

      // Completions, oldest first
      lanes = 0;
      for (int i = 0; i < cmpl_q.size() && lanes < iss_cmpl_lanes; ) begin
        if (cmpl_q[i].ready <= cu_cycle) begin
          cmpl_slots[lanes] = cmpl_q[i].slot;
          freed_now.push_back(cmpl_q[i].slot);
          release_slot(cmpl_q[i].slot);
          cmpl_q.delete(i);
          lanes++;
        end else begin
          i++;
        end
      end
      // A completion of a slot still in flight, after the cut
      if (inject_cmpl_after_cut != 0 && lanes == 0 && mon_state == ST_SAVING && mon_cut_cycle >= 0 &&
          cu_cycle > mon_cut_cycle + 2) begin
        cmpl_slots[0] = 0;
        for (int s = 0; s < SLOTS; s++)
          if (busy[s])
            cmpl_slots[0] = s;
        inject_cmpl_slot = cmpl_slots[0];
        lanes = 1;
        inject_cmpl_after_cut = 0;
      end
      iss_cmpl_valid <= (lanes == 2) ? 2'b11 : (lanes == 1) ? 2'b01 : 2'b00;
      iss_cmpl_slot  <= {8'(cmpl_slots[1]), 8'(cmpl_slots[0])};
      if (lanes < 2)
        iss_cmpl_slot[15:8] <= 8'($urandom);
      if (lanes < 1)
        iss_cmpl_slot[7:0] <= 8'($urandom);

      // Issue
      issued = 0;
      if (!iss_stop_req && !ack) begin
        for (int s = 0; s < SLOTS; s++)
          if (reissue_store[s]) begin
            mem_op_t op;
            op.slot    = s;
            op.inst    = inst_of[s];
            op.line    = inst_of[s][82:47];
            op.latency = 0;
            op.seq     = inst_seq++;
            op.ready   = cu_cycle;
            lsu_store_q.push_back(op);
            reissue_store[s] = 0;
            restored_open--;
            issued     = 1;
            issue_slot = s;
            issue_inst = inst_of[s];
            break;
          end
        if (!issued && iss_directed_q.size() > 0) begin
          directed_t dir;
          int        slot;
          dir  = iss_directed_q[0];
          slot = pick_free_slot();
          if (slot >= 0 && (dir.kind == KIND_STORE || !reg_busy[dir.row]) &&
              (dir.kind != KIND_LOAD || lsu_free_entries - lsu_load_q.size() > 2 * dir.lines)) begin
            void'(iss_directed_q.pop_front());
            issue_inst = make_inst(dir.kind, dir.row, dir.line);
            issue_slot = slot;
            issued     = 1;
            if (dir.kind == KIND_LOAD) begin
              occupy(slot, issue_inst, dir.row);
              loads_open[slot] = dir.lines;
              for (int l = 0; l < dir.lines; l++) begin
                mem_op_t op;
                op.slot    = slot;
                op.inst    = issue_inst;
                op.line    = dir.line + 36'(l);
                op.latency = dir.latency;
                op.seq     = inst_seq++;
                op.ready   = cu_cycle;
                lsu_load_q.push_back(op);
              end
            end else begin
              mem_op_t op;
              occupy(slot, issue_inst, -1);
              op.slot    = slot;
              op.inst    = issue_inst;
              op.line    = dir.line;
              op.latency = dir.latency;
              op.seq     = inst_seq++;
              op.ready   = cu_cycle;
              lsu_store_q.push_back(op);
            end
          end
        end
        if (!issued && iss_enable != 0 && (chance(iss_issue_pct) || (first_cycle && iss_first_access != 0))) begin
          int          kind_roll;
          logic [1:0]  kind;
          int          row;
          int          slot;
          kind_roll = rand_range(0, 99);
          kind = (kind_roll < iss_load_pct) ? KIND_LOAD :
                 (kind_roll < iss_load_pct + iss_store_pct) ? KIND_STORE : KIND_ALU;
          if (first_cycle)
            kind = KIND_LOAD;
          if (kind == KIND_LOAD && lsu_free_entries - lsu_load_q.size() <= 4)
            kind = KIND_ALU;
          slot = -1;
          if (freed_now.size() > 0 && chance(iss_reuse_pct))
            slot = freed_now[0];
          if (slot < 0)
            slot = pick_free_slot();
          row = (kind == KIND_STORE) ? 0 : pick_free_row();
          if (slot >= 0 && row >= 0) begin
            issue_inst = make_inst(kind, row, pick_line());
            issue_slot = slot;
            issued     = 1;
            if (kind == KIND_STORE) begin
              mem_op_t op;
              occupy(slot, issue_inst, -1);
              op.slot    = slot;
              op.inst    = issue_inst;
              op.line    = issue_inst[82:47];
              op.latency = 0;
              op.seq     = inst_seq++;
              op.ready   = cu_cycle;
              lsu_store_q.push_back(op);
            end else if (kind == KIND_LOAD) begin
              mem_op_t op;
              occupy(slot, issue_inst, row);
              loads_open[slot] = 1;
              op.slot    = slot;
              op.inst    = issue_inst;
              op.line    = issue_inst[82:47];
              op.latency = 0;
              op.seq     = inst_seq++;
              op.ready   = cu_cycle;
              lsu_load_q.push_back(op);
            end else begin
              occupy(slot, issue_inst, row);
              alu_q.push_back('{slot: slot, row: row, wb: cu_cycle + rand_range(1, 12)});
              inst_seq++;
            end
          end
        end
      end
      iss_issue_valid <= issued;
      iss_issue_slot  <= issued ? 8'(issue_slot) : 8'($urandom);
      iss_issue_inst  <= issued ? issue_inst : {$urandom, $urandom, $urandom};

      // Stop handshake: every arithmetic instruction written back and every
      // load record sent, then hold iss_stop_ack until iss_stop_req falls.
      if (iss_stop_req && !ack) begin
        stop_seen++;
        if (stop_seen > 1 && alu_q.size() == 0 && lsu_load_q.size() == 0 && lsu_rec_backlog == 0 && !issued) begin
          if (ack_wait >= iss_ack_delay) begin
            ack = 1;
            stopped_context = 1;
            ack_wait = 0;
          end else begin
            ack_wait++;
          end
        end
      end else if (!iss_stop_req && ack) begin
        // The first cycle with iss_stop_req low only starts the count
        if (fall_wait == 0) begin
          fall_wait = (iss_ack_fall != 0) ? iss_ack_fall : rand_range(1, 16);
        end else begin
          fall_wait--;
          if (fall_wait == 0)
            ack = 0;
        end
      end else begin
        ack_wait = 0;
      end
      if (!iss_stop_req)
        stop_seen = 0;
      iss_stop_ack <= ack;

      // Completions still to come
      iss_cmpl_idle <= cmpl_q.size() == 0 && alu_q.size() == 0 && lsu_applied_open == 0 &&
                       lsu_stores_active == 0 && lanes == 0;

      // Warp state moves while the compute unit runs
      if (!iss_stop_req && !ack && iss_ws_mutate != 0 && chance(30))
        ws_words[rand_range(0, WS_WORDS - 1)] = {$urandom, $urandom};
    end
  end

endmodule
