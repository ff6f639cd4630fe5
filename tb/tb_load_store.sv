// ----------------------------------------------------------------------------
// tb_load_store.sv : load-store unit model, records, return tags, replays
// ----------------------------------------------------------------------------
module tb_load_store
  import sukkur_pre_tb_pkg::*;
(
  input  logic                  clk_cu,
  input  logic                  rst_cu_n,
  input  logic                  lsu_ready,
  output logic                  lsu_rec_valid,
  output logic [IDX_W-1:0]      lsu_rec_index,
  output logic [255:0]          lsu_rec_data,
  output logic [3:0]            lsu_ret_valid,
  output logic [4*IDX_W-1:0]    lsu_ret_tag,
  input  logic                  lsu_ret_discard,
  output logic                  lsu_idle,
  input  logic                  lsu_rpl_valid,
  input  logic [IDX_W-1:0]      lsu_rpl_index,
  input  logic [255:0]          lsu_rpl_data,
  output logic                  lsu_rpl_credit,
  input  logic                  iss_stop_req,
  input  logic                  iss_stop_ack
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int E_FREE     = 0;
  localparam int E_RESERVED = 1;
  localparam int E_FLIGHT   = 2;
  localparam int E_HELD     = 3;

  typedef struct {
    int          slot;
    logic [4:0]  warp;
    logic [35:0] line;
    longint      seq;
    int          latency;
    bit          active;
    longint      done_at;
  } store_t;

  int           e_state [SB_ENTRIES];
  logic [255:0] e_rec [SB_ENTRIES];
  longint       e_ready [SB_ENTRIES];
  longint       e_seq [SB_ENTRIES];
  longint       e_freed [SB_ENTRIES];
  bit           e_replayed [SB_ENTRIES];
  int           e_latency [SB_ENTRIES];

  int           flight_list [$];
  int           free_list [$];
  int           rec_q [$];
  store_t       stores [$];
  longint       credit_q [$];
  longint       last_credit;
  bit           prev_discard;
  bit           ack_before;

  task automatic clear_entries();
    flight_list.delete();
    free_list.delete();
    rec_q.delete();
    for (int r = 0; r < RF_ROWS; r++)
      replay_count[r] = 0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      e_state[e]    = E_FREE;
      e_replayed[e] = 0;
      e_freed[e]    = -10;
      e_seq[e]      = 0;
      e_ready[e]    = 0;
      e_latency[e]  = 0;
      free_list.push_back(e);
    end
  endtask

  initial begin
    lsu_rec_valid  = 0;
    lsu_rec_index  = '0;
    lsu_rec_data   = '0;
    lsu_ret_valid  = '0;
    lsu_ret_tag    = '0;
    lsu_idle       = 1;
    lsu_rpl_credit = 0;
    last_credit    = 0;
    prev_discard   = 0;
    ack_before     = 0;
    clear_entries();
  end

  function automatic logic [10:0] row_of(logic [255:0] rec);
    return {rec[40:36], rec[46:41]};
  endfunction

  function automatic logic [255:0] make_record(mem_op_t op);
    logic [255:0] rec;
    rec          = '0;
    rec[35:0]    = op.line;
    rec[40:36]   = op.inst[93:89];
    rec[46:41]   = op.inst[88:83];
    rec[54:47]   = 8'(op.slot);
    rec[86:55]   = $urandom | 32'h1;
    rec[118:87]  = $urandom;
    rec[150:119] = $urandom;
    rec[182:151] = $urandom;
    rec[214:183] = $urandom;
    return rec;
  endfunction

  function automatic int take_free_entry();
    int pick;
    if (free_list.size() == 0)
      return -1;
    pick = rand_range(0, free_list.size() - 1);
    if (lsu_reuse_pct != 0 && chance(lsu_reuse_pct)) begin
      for (int i = free_list.size() - 1; i >= 0; i--)
        if (e_freed[free_list[i]] >= cu_cycle - 1) begin
          pick = i;
          break;
        end
    end
    begin
      int entry;
      entry = free_list[pick];
      free_list.delete(pick);
      return entry;
    end
  endfunction

  function automatic void remove_free(int entry);
    foreach (free_list[i])
      if (free_list[i] == entry) begin
        free_list.delete(i);
        return;
      end
  endfunction

  function automatic bit store_blocked(store_t st);
    for (int e = 0; e < SB_ENTRIES; e++)
      if ((e_state[e] == E_FLIGHT || e_state[e] == E_HELD || e_state[e] == E_RESERVED) &&
          e_seq[e] < st.seq && e_rec[e][40:36] == st.warp && e_rec[e][35:0] == st.line)
        return 1;
    return 0;
  endfunction

  always @(negedge clk_cu) begin
    #(1ps);
    if (!rst_cu_n) begin
      clear_entries();
      stores.delete();
      credit_q.delete();
      lsu_done_q.delete();
      lsu_load_q.delete();
      lsu_store_q.delete();
      for (int r = 0; r < RF_ROWS; r++)
        replay_count[r] = 0;
      last_credit       = cu_cycle;
      prev_discard      = 0;
      lsu_free_entries  = SB_ENTRIES;
      lsu_rec_backlog   = 0;
      lsu_stores_active = 0;
      lsu_applied_open  = 0;
      lsu_rec_valid     <= 0;
      lsu_ret_valid     <= '0;
      lsu_rpl_credit    <= 0;
      lsu_idle          <= 1;
    end else if (!lsu_ready) begin
      lsu_rec_valid  <= 0;
      lsu_ret_valid  <= '0;
      lsu_rpl_credit <= 0;
    end else begin
      bit                  discard;
      int                  ready_now [$];
      int                  lanes [4];
      logic [3:0]          ret_valid;
      logic [4*IDX_W-1:0]  ret_tag;
      int                  active;
      bit                  hold_tags;

      discard = lsu_ret_discard;
      ready_now.delete();

      // The restored context owns the load queue once returns are applied again
      if (prev_discard && !discard)
        clear_entries();
      prev_discard = discard;

      // Replays
      if (lsu_rpl_valid) begin
        int     entry;
        int     delay;
        entry = int'(lsu_rpl_index);
        if (e_state[entry] == E_FLIGHT || e_state[entry] == E_RESERVED)
          fail($sformatf("lsu_rpl: entry %0d replayed while its load is in flight", entry));
        if (e_state[entry] == E_FREE)
          remove_free(entry);
        e_state[entry]    = E_FLIGHT;
        e_rec[entry]      = lsu_rpl_data;
        e_ready[entry]    = cu_cycle + rand_range(lsu_lat_min, lsu_lat_max);
        e_seq[entry]      = inst_seq++;
        e_replayed[entry] = 1;
        flight_list.push_back(entry);
        replay_count[row_of(lsu_rpl_data)]++;
        delay = (lsu_rpl_credit_delay != 0) ? lsu_rpl_credit_delay : rand_range(1, 10);
        if (cu_cycle + delay > last_credit)
          last_credit = cu_cycle + delay;
        else
          last_credit = last_credit + 1;
        credit_q.push_back(last_credit);
      end

      // Held returns all become ready at once
      if (lsu_release_at >= 0 && cu_cycle == lsu_release_at)
        foreach (flight_list[i])
          e_ready[flight_list[i]] = cu_cycle;

      // Return tags, four lanes at most
      hold_tags = lsu_burst != 0 && (cu_cycle % 32) < 24;
      if (!hold_tags)
        foreach (flight_list[i])
          if (e_ready[flight_list[i]] <= cu_cycle && ready_now.size() < lsu_tag_lanes)
            ready_now.push_back(i);
      ret_valid = '0;
      ret_tag   = {4{9'($urandom)}};
      for (int i = 0; i < 4; i++)
        lanes[i] = -1;
      foreach (ready_now[j]) begin
        int lane;
        lane = rand_range(0, 3);
        while (lanes[lane] >= 0)
          lane = (lane + 1) % 4;
        lanes[lane] = flight_list[ready_now[j]];
      end
      if (ready_now.size() > 0 && ready_now.size() < 4 && chance(lsu_dup_pct)) begin
        for (int lane = 0; lane < 4; lane++)
          if (lanes[lane] < 0) begin
            lanes[lane] = flight_list[ready_now[0]];
            break;
          end
      end
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane] >= 0) begin
          ret_valid[lane] = 1;
          ret_tag[IDX_W*lane +: IDX_W] = IDX_W'(lanes[lane]);
        end
      for (int j = ready_now.size() - 1; j >= 0; j--) begin
        int           entry;
        logic [10:0]  row;
        logic [35:0]  line;
        int           delay;
        entry = flight_list[ready_now[j]];
        flight_list.delete(ready_now[j]);
        row  = row_of(e_rec[entry]);
        line = e_rec[entry][35:0];
        if (!discard) begin
          int version;
          version = line_version.exists(longint'(line)) ? line_version[longint'(line)] : 0;
          delay = (lsu_wr_fixed != 0) ? lsu_wr_fixed : rand_range(1, 8);
          rf_late_write(int'(row), load_value(line, version), cu_cycle + delay);
          lsu_done_q.push_back('{slot: int'(e_rec[entry][54:47]), row: int'(row),
                                 replayed: e_replayed[entry], ready: cu_cycle + delay});
          lsu_applied_open++;
          e_state[entry]    = E_FREE;
          e_freed[entry]    = cu_cycle;
          e_replayed[entry] = 0;
          free_list.push_back(entry);
        end else begin
          e_state[entry] = E_HELD;
        end
      end
      lsu_ret_valid <= ret_valid;
      lsu_ret_tag   <= ret_tag;

      // Stores wait behind older loads of their warp to the same line, and a
      // store still waiting at iss_stop_ack is cancelled.
      while (lsu_store_q.size() > 0 && lsu_store_q[0].ready <= cu_cycle) begin
        mem_op_t op;
        store_t  st;
        op = lsu_store_q.pop_front();
        st.slot    = op.slot;
        st.warp    = op.inst[93:89];
        st.line    = op.inst[82:47];
        st.seq     = op.seq;
        st.latency = op.latency;
        st.active  = 0;
        st.done_at = 0;
        stores.push_back(st);
      end
      if (iss_stop_ack)
        for (int i = 0; i < stores.size(); )
          if (!stores[i].active)
            stores.delete(i);
          else
            i++;
      active = 0;
      for (int i = 0; i < stores.size(); ) begin
        if (!stores[i].active && !iss_stop_req && !store_blocked(stores[i])) begin
          stores[i].active  = 1;
          stores[i].done_at = cu_cycle + ((stores[i].latency != 0) ? stores[i].latency : rand_range(1, 3));
        end
        if (stores[i].active && stores[i].done_at <= cu_cycle) begin
          longint line;
          line = longint'(stores[i].line);
          line_version[line] = line_version.exists(line) ? line_version[line] + 1 : 1;
          lsu_done_q.push_back('{slot: stores[i].slot, row: 0, replayed: 0, ready: cu_cycle + 1});
          lsu_applied_open++;
          stores.delete(i);
        end else begin
          if (stores[i].active)
            active++;
          i++;
        end
      end
      lsu_stores_active = active;

      // New loads take a free entry
      while (lsu_load_q.size() > 0 && lsu_load_q[0].ready <= cu_cycle) begin
        int      entry;
        mem_op_t op;
        entry = take_free_entry();
        if (entry < 0)
          break;
        op = lsu_load_q.pop_front();
        e_state[entry]    = E_RESERVED;
        e_rec[entry]      = make_record(op);
        e_seq[entry]      = op.seq;
        e_latency[entry]  = op.latency;
        e_replayed[entry] = 0;
        rec_q.push_back(entry);
      end

      // One record a cycle
      if (inject_record_after_ack != 0 && ack_before && rec_q.size() == 0) begin
        lsu_rec_valid <= 1;
        lsu_rec_index <= IDX_W'($urandom);
        lsu_rec_data  <= rand256();
        inject_record_after_ack = 0;
      end else if (rec_q.size() > 0) begin
        int entry;
        entry = rec_q.pop_front();
        e_state[entry] = E_FLIGHT;
        e_ready[entry] = cu_cycle + ((e_latency[entry] != 0) ? e_latency[entry] :
                                     rand_range(lsu_lat_min, lsu_lat_max));
        flight_list.push_back(entry);
        lsu_rec_valid <= 1;
        lsu_rec_index <= IDX_W'(entry);
        lsu_rec_data  <= e_rec[entry];
      end else begin
        lsu_rec_valid <= 0;
        lsu_rec_index <= IDX_W'($urandom);
        lsu_rec_data  <= rand256();
      end
      lsu_rec_backlog  = rec_q.size();
      lsu_free_entries = free_list.size();

      // Replay credits, one a cycle
      if (credit_q.size() > 0 && credit_q[0] <= cu_cycle && cu_cycle >= lsu_rpl_credit_hold) begin
        void'(credit_q.pop_front());
        lsu_rpl_credit <= 1;
      end else begin
        lsu_rpl_credit <= 0;
      end

      lsu_idle <= !(discard && flight_list.size() > 0) && cu_cycle >= lsu_idle_hold;
      ack_before = iss_stop_ack;
    end
  end

endmodule
