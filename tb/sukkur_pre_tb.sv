// ----------------------------------------------------------------------------
// sukkur_pre_tb.sv : Sukkur-PRE top-level self-checking testbench
// ----------------------------------------------------------------------------
module sukkur_pre_tb;
  import sukkur_pre_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_cu   = 0;
  logic clk_fe   = 0;
  logic rst_cu_n = 0;
  logic rst_fe_n = 0;
  real  cu_half  = 0.46875;
  real  fe_half  = 0.625;
  real  fe_phase = 0.3;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      cu_half = period / 2.0;
    #(1.0);
    forever #(cu_half) clk_cu = ~clk_cu;
  end

  initial begin
    #(1.0 + fe_phase);
    forever #(fe_half) clk_fe = ~clk_fe;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rf_rd_en;
  logic [10:0]            rf_rd_addr;
  logic [1023:0]          rf_rd_data;
  logic                   rf_wr_en;
  logic [10:0]            rf_wr_addr;
  logic [1023:0]          rf_wr_data;
  logic                   iss_ready;
  logic                   iss_stop_req;
  logic                   iss_stop_ack;
  logic                   iss_issue_valid;
  logic [7:0]             iss_issue_slot;
  logic [95:0]            iss_issue_inst;
  logic [1:0]             iss_cmpl_valid;
  logic [15:0]            iss_cmpl_slot;
  logic                   iss_cmpl_idle;
  logic                   iss_inst_wr_valid;
  logic [7:0]             iss_inst_wr_slot;
  logic [95:0]            iss_inst_wr_data;
  logic                   iss_ws_rd_en;
  logic                   iss_ws_wr_en;
  logic [6:0]             iss_ws_addr;
  logic [63:0]            iss_ws_rd_data;
  logic [63:0]            iss_ws_wr_data;
  logic                   lsu_ready;
  logic                   lsu_rec_valid;
  logic [IDX_W-1:0]       lsu_rec_index;
  logic [255:0]           lsu_rec_data;
  logic [3:0]             lsu_ret_valid;
  logic [4*IDX_W-1:0]     lsu_ret_tag;
  logic                   lsu_ret_discard;
  logic                   lsu_idle;
  logic                   lsu_rpl_valid;
  logic [IDX_W-1:0]       lsu_rpl_index;
  logic [255:0]           lsu_rpl_data;
  logic                   lsu_rpl_credit;
  logic                   mem_req_valid;
  logic                   mem_req_write;
  logic [41:0]            mem_req_addr;
  logic [7:0]             mem_req_tag;
  logic [511:0]           mem_req_data;
  logic                   mem_req_credit;
  logic                   mem_rsp_valid;
  logic                   mem_rsp_write;
  logic [7:0]             mem_rsp_tag;
  logic [511:0]           mem_rsp_data;
  logic                   pkt_in_valid;
  logic                   pkt_in_ready;
  logic [63:0]            pkt_in_data;
  logic                   pkt_evt_valid;
  logic                   pkt_evt_ready;
  logic [31:0]            pkt_evt_data;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  sukkur_pre dut (.*);

  // --------------------------------------------------------------------------
  // Models around the engine
  // --------------------------------------------------------------------------
  logic               model_rec_valid;
  logic [IDX_W-1:0]   model_rec_index;
  logic [255:0]       model_rec_data;
  logic [3:0]         model_ret_valid;
  logic [4*IDX_W-1:0] model_ret_tag;

  // Directed scoreboard cases drive the record and tag lanes themselves
  bit                 script_on;
  logic               script_rec_valid;
  logic [IDX_W-1:0]   script_rec_index;
  logic [255:0]       script_rec_data;
  logic [3:0]         script_ret_valid;
  logic [4*IDX_W-1:0] script_ret_tag;

  assign lsu_rec_valid = script_on ? script_rec_valid : model_rec_valid;
  assign lsu_rec_index = script_on ? script_rec_index : model_rec_index;
  assign lsu_rec_data  = script_on ? script_rec_data  : model_rec_data;
  assign lsu_ret_valid = script_on ? script_ret_valid : model_ret_valid;
  assign lsu_ret_tag   = script_on ? script_ret_tag   : model_ret_tag;

  tb_front_end u_front_end (
    .clk_fe        (clk_fe),
    .rst_fe_n      (rst_fe_n),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_ready  (pkt_in_ready),
    .iss_ready     (iss_ready),
    .pkt_evt_valid (pkt_evt_valid),
    .pkt_evt_ready (pkt_evt_ready),
    .pkt_evt_data  (pkt_evt_data)
  );

  tb_issue_stage u_issue (
    .clk_cu            (clk_cu),
    .rst_cu_n          (rst_cu_n),
    .iss_ready         (iss_ready),
    .iss_stop_req      (iss_stop_req),
    .iss_stop_ack      (iss_stop_ack),
    .iss_issue_valid   (iss_issue_valid),
    .iss_issue_slot    (iss_issue_slot),
    .iss_issue_inst    (iss_issue_inst),
    .iss_cmpl_valid    (iss_cmpl_valid),
    .iss_cmpl_slot     (iss_cmpl_slot),
    .iss_cmpl_idle     (iss_cmpl_idle),
    .iss_inst_wr_valid (iss_inst_wr_valid),
    .iss_inst_wr_slot  (iss_inst_wr_slot),
    .iss_inst_wr_data  (iss_inst_wr_data),
    .iss_ws_rd_en      (iss_ws_rd_en),
    .iss_ws_wr_en      (iss_ws_wr_en),
    .iss_ws_addr       (iss_ws_addr),
    .iss_ws_rd_data    (iss_ws_rd_data),
    .iss_ws_wr_data    (iss_ws_wr_data)
  );

  tb_load_store u_load_store (
    .clk_cu          (clk_cu),
    .rst_cu_n        (rst_cu_n),
    .lsu_ready       (lsu_ready),
    .lsu_rec_valid   (model_rec_valid),
    .lsu_rec_index   (model_rec_index),
    .lsu_rec_data    (model_rec_data),
    .lsu_ret_valid   (model_ret_valid),
    .lsu_ret_tag     (model_ret_tag),
    .lsu_ret_discard (lsu_ret_discard),
    .lsu_idle        (lsu_idle),
    .lsu_rpl_valid   (lsu_rpl_valid),
    .lsu_rpl_index   (lsu_rpl_index),
    .lsu_rpl_data    (lsu_rpl_data),
    .lsu_rpl_credit  (lsu_rpl_credit),
    .iss_stop_req    (iss_stop_req),
    .iss_stop_ack    (iss_stop_ack)
  );

  tb_l1 u_l1 (
    .clk_cu         (clk_cu),
    .rst_cu_n       (rst_cu_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_write  (mem_rsp_write),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_data   (mem_rsp_data)
  );

  tb_register_file u_register_file (
    .clk_cu     (clk_cu),
    .rf_rd_en   (rf_rd_en),
    .rf_rd_addr (rf_rd_addr),
    .rf_rd_data (rf_rd_data),
    .rf_wr_en   (rf_wr_en),
    .rf_wr_addr (rf_wr_addr),
    .rf_wr_data (rf_wr_data)
  );

  tb_scoreboard u_scoreboard (
    .clk_cu            (clk_cu),
    .rst_cu_n          (rst_cu_n),
    .rf_rd_en          (rf_rd_en),
    .rf_rd_addr        (rf_rd_addr),
    .rf_wr_en          (rf_wr_en),
    .rf_wr_addr        (rf_wr_addr),
    .rf_wr_data        (rf_wr_data),
    .iss_ready         (iss_ready),
    .iss_stop_req      (iss_stop_req),
    .iss_stop_ack      (iss_stop_ack),
    .iss_issue_valid   (iss_issue_valid),
    .iss_issue_slot    (iss_issue_slot),
    .iss_issue_inst    (iss_issue_inst),
    .iss_cmpl_valid    (iss_cmpl_valid),
    .iss_cmpl_slot     (iss_cmpl_slot),
    .iss_cmpl_idle     (iss_cmpl_idle),
    .iss_inst_wr_valid (iss_inst_wr_valid),
    .iss_inst_wr_slot  (iss_inst_wr_slot),
    .iss_inst_wr_data  (iss_inst_wr_data),
    .iss_ws_rd_en      (iss_ws_rd_en),
    .iss_ws_wr_en      (iss_ws_wr_en),
    .iss_ws_addr       (iss_ws_addr),
    .iss_ws_wr_data    (iss_ws_wr_data),
    .lsu_ready         (lsu_ready),
    .lsu_rec_valid     (lsu_rec_valid),
    .lsu_rec_index     (lsu_rec_index),
    .lsu_rec_data      (lsu_rec_data),
    .lsu_ret_valid     (lsu_ret_valid),
    .lsu_ret_tag       (lsu_ret_tag),
    .lsu_ret_discard   (lsu_ret_discard),
    .lsu_idle          (lsu_idle),
    .lsu_rpl_valid     (lsu_rpl_valid),
    .lsu_rpl_index     (lsu_rpl_index),
    .lsu_rpl_data      (lsu_rpl_data),
    .lsu_rpl_credit    (lsu_rpl_credit),
    .mem_req_valid     (mem_req_valid),
    .mem_req_write     (mem_req_write),
    .mem_req_addr      (mem_req_addr),
    .mem_req_data      (mem_req_data),
    .mem_req_credit    (mem_req_credit)
  );

  // --------------------------------------------------------------------------
  // Save areas
  // --------------------------------------------------------------------------
  localparam logic [41:0] BASE_A = 42'h000_0010_0000;
  localparam logic [41:0] BASE_B = 42'h000_0020_0000;
  localparam logic [41:0] BASE_C = 42'h000_0030_0000;
  localparam logic [41:0] BASE_D = 42'h000_0040_0000;
  localparam logic [41:0] BASE_E = 42'h000_0050_0000;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  longint watchdog_cycles = 200000;
  int     tag_counter;
  bit     finishing;

  function automatic void print_cases();
    note($sformatf("cases: entry reuse same cycle %0d, next cycle %0d; issue with completion %0d; repeated tags %0d",
                   cov_reuse_same, cov_reuse_next, cov_issue_cmpl_same, cov_dup_tags));
    note($sformatf("cases: tags in the 3 cycles before F %0d, tags dropped %0d, completions after iss_stop_ack %0d, first-cycle accesses %0d",
                   cov_tags_before_f, cov_tags_dropped, cov_cmpl_after_ack, cov_first_access));
    note($sformatf("saves %0d, restores %0d, refused restores %0d, events %0d",
                   mon_saves_done, mon_restores_done, mon_restores_refused, fe_evt_count));
    if (fe_ready_rises > 0)
      note($sformatf("pkt_in_ready rose %0d times after a reset, at least %.3f ns after iss_ready",
                     fe_ready_rises, fe_ready_lead_min));
  endfunction

  function automatic void verdict();
    print_cases();
    $display("FIGURE cycles %0d", cu_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
  endfunction

  always @(posedge clk_cu) begin
    if (!finishing && (error_count >= error_limit || cu_cycle > watchdog_cycles)) begin
      finishing = 1;
      if (cu_cycle > watchdog_cycles)
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      verdict();
      $finish;
    end
  end

  task automatic finish_run();
    int waited;
    waited = 0;
    while (waited < 5000 && (fe_tx_q.size() > 0 || mandatory_events() > 0)) begin
      @(posedge clk_cu);
      waited++;
    end
    foreach (evt_expected[i])
      if (!evt_expected[i].optional)
        fail($sformatf("expected event never came: code %0d tag %0d", evt_expected[i].code,
                       evt_expected[i].tag));
    finishing = 1;
    verdict();
    $finish;
  endtask

  function automatic int mandatory_events();
    int count;
    count = 0;
    foreach (evt_expected[i])
      if (!evt_expected[i].optional)
        count++;
    return count;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_cu);
  endtask

  // Waits on a condition with a time-out in clk_cu cycles
  task automatic give_up(string what);
    fail($sformatf("timed out waiting for %s", what));
    finishing = 1;
    verdict();
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  function automatic int next_tag();
    tag_counter = (tag_counter % 250) + 1;
    evt_seen[tag_counter] = 0;
    return tag_counter;
  endfunction

  function automatic int send(logic [3:0] op, logic [47:0] arg);
    int tag;
    tag = next_tag();
    fe_tx_q.push_back(packet(op, tag, arg));
    return tag;
  endfunction

  function automatic void set_base(logic [41:0] base);
    void'(send(OP_SET_BASE, 48'(base)));
  endfunction

  function automatic int preempt();
    return send(OP_PREEMPT, 48'h0);
  endfunction

  function automatic int restore();
    return send(OP_RESTORE, 48'h0);
  endfunction

  function automatic int status();
    return send(OP_STATUS, 48'h0);
  endfunction

  function automatic int config_register(int index, int value);
    return send(OP_CONFIG, {8'(index), 8'h0, 32'(value)});
  endfunction

  task automatic wait_event(int tag, int timeout = 30000);
    int waited;
    waited = 0;
    while (!evt_seen[tag]) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout)
        give_up($sformatf("the event of tag %0d", tag));
    end
  endtask

  task automatic save_to(logic [41:0] base);
    int tag;
    set_base(base);
    tag = preempt();
    wait_event(tag);
  endtask

  task automatic restore_from(logic [41:0] base);
    int tag;
    set_base(base);
    tag = restore();
    wait_event(tag);
  endtask

  task automatic check_status();
    wait_event(status());
  endtask

  // --------------------------------------------------------------------------
  // Resets at their pins
  // --------------------------------------------------------------------------
  task automatic reset_cu(realtime length = 32.0);
    rst_cu_n = 0;
    cu_reset_fall($realtime);
    #(length);
    rst_cu_n = 1;
    cu_reset_pin_low = 0;
  endtask

  task automatic reset_fe(realtime length = 32.0);
    rst_fe_n = 0;
    fe_reset_fall($realtime);
    #(length);
    rst_fe_n = 1;
  endtask

  task automatic reset_both(realtime length = 32.0);
    rst_cu_n = 0;
    rst_fe_n = 0;
    cu_reset_fall($realtime);
    fe_reset_fall($realtime);
    #(length);
    rst_cu_n = 1;
    rst_fe_n = 1;
    cu_reset_pin_low = 0;
  endtask

  task automatic wait_ready(int timeout = 2000);
    int waited;
    waited = 0;
    while (!(iss_ready && lsu_ready && pkt_in_ready)) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout)
        give_up("the engine to leave reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  task automatic traffic(int count);
    iss_enable = 1;
    cycles(count);
  endtask

  // Every instruction in flight must complete once issue stops
  task automatic drain(int timeout = 20000);
    int waited;
    iss_enable = 0;
    waited = 0;
    while (u_issue.free_slots != SLOTS || u_load_store.flight_list.size() != 0 ||
           iss_directed_q.size() != 0 || rf_pending.size() != 0) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d slots still in flight %0d cycles after issue stopped",
                       SLOTS - u_issue.free_slots, timeout));
        give_up("in-flight instructions to complete");
      end
    end
  endtask

  // Progress of the operation that starts next
  task automatic wait_progress(int state, string what, int count);
    int waited;
    waited = 0;
    while (mon_state != state) begin
      @(posedge clk_cu);
      waited++;
      if (waited > 5000)
        give_up(what);
    end
    while (mon_state == state &&
           ((what == "body writes") ? mon_body_writes :
            (what == "body reads")  ? mon_body_reads : mon_replays) < count)
      @(posedge clk_cu);
    if (mon_state != state)
      fail($sformatf("operation ended before %0d %s", count, what));
  endtask

  task automatic wait_until_stop_req(int timeout = 2000);
    int waited;
    waited = 0;
    while (!iss_stop_req) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout)
        give_up("iss_stop_req");
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed record and tag lanes
  // --------------------------------------------------------------------------
  task automatic script_cycle();
    @(negedge clk_cu);
    #(1.5ps);
  endtask

  task automatic script_idle();
    script_rec_valid = 0;
    script_rec_index = '0;
    script_rec_data  = '0;
    script_ret_valid = '0;
    script_ret_tag   = '0;
  endtask

  function automatic logic [255:0] script_record(int entry, int slot);
    logic [255:0] rec;
    rec          = rand256();
    rec[35:0]    = 36'h0_3000_0000 + 36'(entry);
    rec[40:36]   = 5'(entry % 32);
    rec[46:41]   = 6'(entry / 32);
    rec[54:47]   = 8'(slot);
    rec[255:215] = '0;
    return rec;
  endfunction

  task automatic script_record_at(int entry);
    script_rec_valid = 1;
    script_rec_index = IDX_W'(entry);
    script_rec_data  = script_record(entry, entry % SLOTS);
  endtask

  task automatic script_tag_all(int entry);
    script_ret_valid = 4'b1111;
    script_ret_tag   = {4{IDX_W'(entry)}};
  endtask

  // Model counterexample cases MC1, MC2 and the port part of MC3
  task automatic directed_scoreboard_cases(logic [41:0] base);
    int           tag;
    int           next_entry;
    int           tagged_before_f;
    int           after_f;
    bit           freeze_seen;
    logic [511:0] valid_line;
    logic [511:0] ret_line;

    drain();
    iss_ack_delay = 30;
    iss_orphan_ok = 1;
    script_idle();
    script_on = 1;
    set_base(base);
    tag = preempt();
    wait_until_stop_req();

    // MC1 first run: reuse on the cycle after the old tag
    script_cycle(); script_idle(); script_record_at(17);
    script_cycle(); script_idle(); script_tag_all(17); script_record_at(18);
    script_cycle(); script_idle(); script_tag_all(18); script_record_at(17);
    // MC1 second run and MC3: new record in the cycle of the old tag
    script_cycle(); script_idle(); script_record_at(117);
    script_cycle(); script_idle(); script_tag_all(117); script_record_at(117);
    // MC2 records
    for (int e = 200; e < 216; e++) begin
      script_cycle(); script_idle(); script_record_at(e);
    end
    script_cycle(); script_idle();
    while (!iss_stop_ack) begin
      script_cycle(); script_idle();
    end

    // MC2 tags from iss_stop_ack on, one a cycle, until F+3
    next_entry      = 200;
    tagged_before_f = -1;
    freeze_seen     = 0;
    after_f         = 0;
    while (after_f < 4) begin
      script_idle();
      if (next_entry < 216) begin
        script_ret_valid[0] = 1;
        script_ret_tag[IDX_W-1:0] = IDX_W'(next_entry);
        if (next_entry == 208) begin
          script_ret_valid = 4'b1111;
          script_ret_tag   = {4{IDX_W'(next_entry)}};
        end
      end
      if (lsu_ret_discard && !freeze_seen) begin
        freeze_seen = 1;
        tagged_before_f = next_entry - 1;
        script_ret_valid[1] = 1;
        script_ret_tag[IDX_W +: IDX_W] = IDX_W'(17);
        script_ret_valid[2] = 1;
        script_ret_tag[2*IDX_W +: IDX_W] = IDX_W'(117);
      end
      if (freeze_seen)
        after_f++;
      next_entry++;
      script_cycle();
    end
    script_idle();
    script_on = 0;
    wait_event(tag);

    // Expected state of the save area, read back from L1
    valid_line = mem_read(base_line(base) + LINE_STATE);
    ret_line   = mem_read(base_line(base) + LINE_STATE + 1);
    if (!(valid_line[17] && !ret_line[17] && valid_line[18] && ret_line[18]))
      fail($sformatf("MC1: entries 17 and 18 saved as valid %0d%0d returned %0d%0d",
                     valid_line[17], valid_line[18], ret_line[17], ret_line[18]));
    if (!(valid_line[117] && !ret_line[117]))
      fail("MC1 second run: entry 117 not saved valid and outstanding");
    for (int e = 200; e < 216; e++)
      if (!valid_line[e] || ret_line[e] != (e <= tagged_before_f))
        fail($sformatf("MC2: entry %0d saved returned %0d, tag of entry %0d was the last before F",
                       e, ret_line[e], tagged_before_f));
    note($sformatf("MC2: entries 200 to %0d returned before the freeze point", tagged_before_f));
    iss_ack_delay = 0;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Sustained traffic, full save and restore, L1 credits at 26 cycles
  task automatic run_workload();
    l1_credit_fixed  = 26;
    l1_rsp_mode      = 1;
    lsu_burst        = 1;
    lsu_lat_min      = 10;
    lsu_lat_max      = 90;
    iss_issue_pct    = 95;
    iss_load_pct     = 75;
    fe_evt_ready_pct = 100;
    traffic(2000);
    save_to(BASE_A);
    restore_from(BASE_A);
    traffic(1500);
    save_to(BASE_B);
    $display("FIGURE save_cycles %0d", save_cycles_max);
    $display("FIGURE restore_cycles %0d", restore_cycles_max);
    if (save_cycles_count != 2)
      fail($sformatf("%0d of 2 saves measured", save_cycles_count));
    if (save_cycles_max > 4600)
      fail($sformatf("save_cycles %0d over the limit of 4,600", save_cycles_max));
  endtask

  // Entry reuse, tags before F with writes at the bound, completions after ack
  task automatic run_reuse();
    lsu_reuse_pct = 70;
    lsu_dup_pct   = 25;
    iss_reuse_pct = 60;
    lsu_wr_fixed  = 8;
    iss_cmpl_lag  = 6;
    lsu_lat_min   = 2;
    lsu_lat_max   = 24;
    iss_issue_pct = 95;
    iss_load_pct  = 80;
    traffic(1500);
    save_to(BASE_A);
    restore_from(BASE_A);
    traffic(600);
    directed_scoreboard_cases(BASE_B);
    restore_from(BASE_B);
    traffic(300);
    drain();
    if (cov_reuse_same == 0 || cov_reuse_next == 0 || cov_issue_cmpl_same == 0 ||
        cov_tags_before_f == 0 || cov_cmpl_after_ack == 0 || cov_dup_tags == 0)
      fail("a case of this run was not produced at the ports");
  endtask

  // Save twice to one base, reset in the second, restore refused
  task automatic run_abort();
    logic [511:0] header;
    int           tag;
    traffic(800);
    save_to(BASE_A);
    restore_from(BASE_A);
    traffic(400);
    set_base(BASE_A);
    void'(preempt());
    wait_progress(ST_SAVING, "body writes", 2000);
    reset_cu();
    wait_ready();
    check_status();
    header = mem_read(base_line(BASE_A));
    if (header[31:0] != 32'h0)
      fail($sformatf("aborted save left header %h at its base", header[31:0]));
    traffic(400);
    save_to(BASE_C);
    restore_from(BASE_A);

    // Foreign headers
    header = header_line(1);
    header[47:32] = 16'd448;
    mem_lines[base_line(BASE_D)] = header;
    restore_from(BASE_D);
    header = header_line(1);
    header[71:64] = 8'd2;
    mem_lines[base_line(BASE_E)] = header;
    restore_from(BASE_E);
    header = header_line(1);
    header[63:48] = 16'd4404;
    mem_lines[base_line(BASE_D)] = header;
    restore_from(BASE_D);
    header = header_line(1);
    header[31:0] = 32'h5350_5244;
    mem_lines[base_line(BASE_E)] = header;
    restore_from(BASE_E);
    if (mon_restores_refused != 5)
      fail($sformatf("%0d of 5 restores refused", mon_restores_refused));

    restore_from(BASE_C);
    check_status();
    traffic(300);
    drain();
  endtask

  // rst_cu_n alone in mid-save, mid-restore and mid-replay
  task automatic run_cu_reset();
    int first_accesses;
    traffic(600);
    set_base(BASE_A);
    void'(preempt());
    wait_progress(ST_SAVING, "body writes", 600);
    reset_cu();
    wait_ready();
    check_status();

    traffic(500);
    save_to(BASE_B);
    set_base(BASE_B);
    void'(restore());
    wait_progress(ST_RESTORING, "body reads", 1500);
    reset_cu();
    wait_ready();
    check_status();

    lsu_lat_min = 200;
    lsu_lat_max = 400;
    traffic(500);
    save_to(BASE_C);
    lsu_rpl_credit_delay = 10;
    lsu_lat_min = 10;
    lsu_lat_max = 60;
    set_base(BASE_C);
    void'(restore());
    wait_progress(ST_RESTORING, "replays", 6);
    reset_cu();
    wait_ready();
    check_status();

    traffic(500);
    save_to(BASE_D);
    restore_from(BASE_D);
    traffic(300);
    drain();
    if (cov_first_access < 3)
      fail($sformatf("%0d of 3 resets had an access in the first cycle of iss_ready", cov_first_access));
  endtask

  // Command order, refused commands, CONFIG, PROTOCOL and rst_fe_n mid-save
  task automatic run_commands();
    int tag;
    fe_gap_pct = 0;
    traffic(600);
    save_to(BASE_B);
    restore_from(BASE_B);
    traffic(400);

    // Back-to-back switch: save to A, restore from B
    set_base(BASE_A);
    void'(preempt());
    set_base(BASE_B);
    tag = restore();
    wait_event(tag);
    traffic(300);

    // Refused commands
    void'(restore());
    check_status();
    void'(send(4'd7, 48'h0));
    void'(send(4'd0, 48'h0));
    void'(config_register(5, 1));
    void'(config_register(0, 16));
    check_status();
    save_to(BASE_C);
    if (mon_cut_cycle - mon_freeze_cycle < 16)
      fail("cut earlier than CUT_DELAY of 16 after the freeze point");
    void'(preempt());
    check_status();
    restore_from(BASE_C);

    // A store completing after the freeze point holds the cut (MC4), and a
    // record after iss_stop_ack and a completion after the cut are errors
    void'(config_register(0, 12));
    traffic(300);
    iss_directed_q.push_back('{kind: KIND_STORE, row: 0, line: 36'h0_2000_0100, latency: 60, lines: 1});
    cycles(3);
    pred_protocol_next      = 1;
    inject_record_after_ack = 1;
    inject_cmpl_after_cut   = 1;
    save_to(BASE_D);
    if (mon_cut_cycle - mon_freeze_cycle <= 12)
      note("MC4: the cut came without waiting for the store's completion");
    restore_from(BASE_D);

    // rst_fe_n in mid-save: the save ends, its event is lost, STATUS tells
    traffic(300);
    set_base(BASE_A);
    void'(preempt());
    wait_progress(ST_SAVING, "body writes", 1500);
    reset_fe();
    check_status();
    if (mon_state != ST_STOPPED)
      fail("save did not finish after rst_fe_n");
    restore_from(BASE_A);
    traffic(200);
    drain();
  endtask

  // Replay rate with credits at 10 cycles, then long credit starvation
  task automatic run_replay();
    int rate;
    int span;
    lsu_lat_min   = 400;
    lsu_lat_max   = 800;
    iss_issue_pct = 100;
    iss_load_pct  = 100;
    traffic(450);
    save_to(BASE_A);
    lsu_rpl_credit_delay = 10;
    restore_from(BASE_A);
    span = int'(mon_last_replay - mon_first_replay + 1);
    rate = (span > 0) ? (100 * mon_replays) / span : 0;
    note($sformatf("%0d replays in %0d cycles", mon_replays, span));
    $display("FIGURE replay_rate_pct %0d", rate);
    if (mon_replays < 100)
      fail($sformatf("only %0d loads outstanding at the save", mon_replays));
    if (mon_replays != span)
      fail($sformatf("replays not one a cycle: %0d replays in %0d cycles", mon_replays, span));

    // Second save while the replayed loads are still outstanding
    iss_enable = 0;
    save_to(BASE_B);
    lsu_rpl_credit_hold = 64'h7fff_ffff_ffff;
    set_base(BASE_B);
    begin
      int tag;
      tag = restore();
      while (mon_discard_fall < 0 || mon_state != ST_RESTORING)
        cycles(1);
      cycles(40);
      lsu_rpl_credit_hold = cu_cycle + 2500;
      wait_event(tag, 40000);
    end
    note($sformatf("%0d replays with credits held for 2,500 cycles", mon_replays));
    if (mon_replays < LSU_RPL_CREDITS + 20)
      fail($sformatf("only %0d loads outstanding at the second save", mon_replays));
    lsu_lat_min = 10;
    lsu_lat_max = 60;
    drain();
  endtask

  // Packets offered in every clk_fe cycle after rst_cu_n falls
  task automatic run_pkt_reset();
    int accepted_in_window;
    fe_gap_pct = 0;
    traffic(300);
    for (int i = 0; i < 8; i++) begin
      realtime offset;
      offset = 0.15 * i;
      @(posedge clk_fe);
      window_tags.delete();
      if (offset >= 0.625) begin
        #(0.62);
        void'(preempt());
        set_base(42'h000_0077_7000);
        repeat (4) void'(status());
        #(offset - 0.62);
        fork reset_cu(); join_none
      end else begin
        #(offset);
        fork reset_cu(); join_none
        #(0.001);
        void'(preempt());
        set_base(42'h000_0077_7000);
        repeat (4) void'(status());
      end
      #(33.0);
      wait_ready();
      accepted_in_window = window_tags.size();
      note($sformatf("reset at phase %.2f ns: %0d packets accepted in the window", offset, accepted_in_window));
      if (accepted_in_window == 0)
        fail("no packet was accepted in the window after rst_cu_n fell");
      while (fe_tx_q.size() > 0 || mandatory_events() > 0)
        cycles(1);
      check_status();
      traffic(100);
    end
    void'(preempt());
    begin
      int tag;
      tag = tag_counter;
      wait_event(tag);
    end
    set_base(pred_base);
    void'(restore());
    wait_event(tag_counter);
    traffic(200);
    drain();
  endtask

  // Restores with L1 answering strongly out of order, and waiting on lsu_idle
  task automatic run_restore_order();
    int tag;
    traffic(800);
    save_to(BASE_A);
    l1_rsp_mode   = 3;
    lsu_idle_hold = 64'h7fff_ffff_ffff;
    set_base(BASE_A);
    tag = restore();
    wait_progress(ST_RESTORING, "body reads", AREA_LINES - 1);
    cycles(72);
    if (mon_discard_fall >= 0 || mon_replays > 0)
      fail("restore went on while lsu_idle was low");
    lsu_idle_hold = cu_cycle;
    wait_event(tag);
    traffic(500);
    l1_rsp_mode = 2;
    save_to(BASE_B);
    restore_from(BASE_B);
    l1_rsp_mode = 1;
    traffic(300);
    drain();
  endtask

  // Each reset alone and both together, swept over a packet and its event
  task automatic run_resets();
    fe_gap_pct       = 0;
    fe_evt_ready_pct = 100;
    iss_issue_pct    = 50;
    traffic(300);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 40; step++) begin
        realtime offset;
        offset = 0.4 * step + 0.013 * kind;
        @(posedge clk_fe);
        void'(status());
        #(offset);
        case (kind)
          0: reset_cu();
          1: reset_fe();
          default: reset_both();
        endcase
        void'(status());
        wait_ready();
        wait_event(tag_counter);
        cycles(rand_range(0, 20));
      end
    end
    traffic(500);
    save_to(BASE_A);
    restore_from(BASE_A);
    traffic(200);
    drain();
  endtask

  // Sixty-four returns at four a cycle just before the freeze point
  task automatic run_completion_burst();
    int tag;
    longint stop_cycle;
    iss_enable     = 0;
    iss_cmpl_lanes = 2;
    iss_cmpl_lag   = 0;
    lsu_wr_fixed   = 8;
    lsu_tag_lanes  = 4;
    for (int i = 0; i < 64; i++)
      iss_directed_q.push_back('{kind: KIND_LOAD, row: 64 + 7 * i, line: 36'h0_2000_0000 + 36'(i),
                                 latency: 100000, lines: 1});
    while (iss_directed_q.size() > 0 || lsu_rec_backlog > 0 || lsu_load_q.size() > 0)
      cycles(1);
    cycles(4);
    iss_ack_delay = 30;
    set_base(BASE_A);
    tag = preempt();
    wait_until_stop_req();
    stop_cycle = cu_cycle;
    // Most tags land before F and the last few at it, so that both the cut
    // and the replay of the dropped ones are exercised.
    lsu_release_at = stop_cycle + 19;
    wait_event(tag);
    note($sformatf("freeze point %0d, cut %0d, %0d tags dropped", mon_freeze_cycle, mon_cut_cycle,
                   cov_tags_dropped));
    if (mon_cut_cycle - mon_freeze_cycle <= 12)
      fail("the burst did not hold the cut past CUT_DELAY");
    if (cov_tags_dropped == 0 || cov_tags_dropped > 16)
      fail($sformatf("%0d of 64 tags at or after F, expected 1 to 16", cov_tags_dropped));
    iss_ack_delay = 0;
    lsu_lat_min = 10;
    lsu_lat_max = 40;
    restore_from(BASE_A);
    drain();
  endtask

  // Stores behind older loads, two-line loads, preempt queued behind restore
  task automatic run_ordering();
    int          rows [8];
    logic [35:0] lines [8];
    int          tag;
    iss_enable  = 0;
    lsu_lat_min = 20;
    lsu_lat_max = 60;
    for (int p = 0; p < 8; p++) begin
      rows[p]  = 300 + 64 * p;
      lines[p] = 36'h0_2000_1000 + 36'(16 * p);
      iss_directed_q.push_back('{kind: KIND_LOAD, row: rows[p], line: lines[p], latency: 5000, lines: 1});
      // Stores take the warp of the row, so the pair belongs to one warp
      iss_directed_q.push_back('{kind: KIND_STORE, row: rows[p], line: lines[p], latency: 0, lines: 1});
    end
    iss_directed_q.push_back('{kind: KIND_LOAD, row: 1900, line: 36'h0_2000_2000, latency: 5000, lines: 2});
    while (iss_directed_q.size() > 0 || lsu_rec_backlog > 0 || lsu_load_q.size() > 0)
      cycles(1);
    cycles(10);
    save_to(BASE_A);
    for (int p = 0; p < 8; p++)
      if (line_version.exists(longint'(lines[p])))
        fail($sformatf("store to line %h reached memory before the restore", lines[p]));
    restore_from(BASE_A);
    drain();
    for (int p = 0; p < 8; p++) begin
      int version;
      version = line_version.exists(longint'(lines[p])) ? line_version[longint'(lines[p])] : 0;
      if (version != 1)
        fail($sformatf("line %h stored %0d times after the restore, expected once", lines[p], version));
      if (rf_rows[rows[p]] != load_value(lines[p], 0))
        fail($sformatf("row %0d does not hold the value of line %h before its store", rows[p], lines[p]));
    end

    // Preempt queued behind a restore, iss_stop_ack falling slowly (MC6, MC8)
    iss_ack_fall = 16;
    iss_directed_q.push_back('{kind: KIND_LOAD, row: 1950, line: 36'h0_2000_3000, latency: 5000, lines: 2});
    while (iss_directed_q.size() > 0 || lsu_rec_backlog > 0 || lsu_load_q.size() > 0)
      cycles(1);
    traffic(200);
    save_to(BASE_B);
    lsu_lat_min = 1;
    lsu_lat_max = 3;
    set_base(BASE_B);
    void'(restore());
    set_base(BASE_C);
    tag = preempt();
    wait_event(tag);
    lsu_lat_min = 10;
    lsu_lat_max = 40;
    restore_from(BASE_C);
    drain();
    iss_ack_fall = 0;
  endtask

  // rst_fe_n falls phase ns after the clk_fe edge that comes spacing - 1
  // cycles after the transfer of accepted packet number first
  task automatic fe_reset_after(int first, int spacing, realtime phase, output bit event_before);
    realtime fall_at;
    while (fe_accepted.size() <= first) begin
      @(posedge clk_fe);
      #(0.01);
    end
    fall_at = fe_accepted[first].at + FE_PERIOD * (spacing - 1) + phase;
    #(fall_at - $realtime);
    event_before = evt_seen[int'(fe_accepted[first].data[55:48])];
    reset_fe();
    wait_ready();
  endtask

  // The save's first body lines, or its first error
  task automatic wait_save_lines(int timeout = 3000);
    int waited;
    int errors;
    waited = 0;
    errors = error_count;
    while (error_count == errors && (mon_state != ST_SAVING || mon_body_writes < 4)) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout)
        give_up("the first lines of the save");
    end
  endtask

  task automatic wait_cut_read(int timeout = 3000);
    int waited;
    waited = 0;
    while (mon_state != ST_SAVING || mon_first_read < 0) begin
      @(posedge clk_cu);
      waited++;
      if (waited > timeout)
        give_up("the first register-file or warp-state read of the save");
    end
  endtask

  // SET_BASE, CONFIG and STATUS accepted 1 to 10 clk_fe cycles before
  // rst_fe_n falls, with the engine idle in RUN
  task automatic run_fe_reset_accepted();
    realtime phases [2] = '{0.1, 1.1};
    int      delivered [11];
    int      before_fall [11];
    int      cut_min;
    int      cut_max;
    int      window_packets;
    fe_gap_pct       = 0;
    fe_evt_ready_pct = 100;

    // SET_BASE, then the save shows the base in force
    for (int spacing = 1; spacing <= 10; spacing++) begin
      foreach (phases[p]) begin
        logic [41:0] base;
        int          first;
        bit          seen;
        base  = 42'h000_0100_0000 + (42'(2 * spacing + p) << 20);
        first = fe_accepted.size();
        set_base(base);
        fe_reset_after(first, spacing, phases[p], seen);
        void'(preempt());
        wait_save_lines();
        reset_cu();
        wait_ready();
      end
    end

    // CUT_DELAY of 20, then the save shows the cut
    cut_min = 1000;
    cut_max = 0;
    for (int spacing = 1; spacing <= 10; spacing++) begin
      foreach (phases[p]) begin
        int first;
        int distance;
        bit seen;
        first = fe_accepted.size();
        void'(config_register(0, 20));
        fe_reset_after(first, spacing, phases[p], seen);
        void'(preempt());
        wait_cut_read();
        distance = int'(mon_first_read - mon_freeze_cycle);
        if (distance < 20)
          fail($sformatf("CONFIG %0d clk_fe cycles before rst_fe_n (%.1f ns past the edge): first read after the cut at F + %0d, CUT_DELAY 20",
                         spacing, phases[p], distance));
        cut_min = (distance < cut_min) ? distance : cut_min;
        cut_max = (distance > cut_max) ? distance : cut_max;
        reset_cu();
        wait_ready();
      end
    end
    note($sformatf("CONFIG before rst_fe_n: first read after the cut at F + %0d to F + %0d", cut_min, cut_max));

    // STATUS, then a second one after the reset
    for (int spacing = 1; spacing <= 10; spacing++) begin
      delivered[spacing]   = 0;
      before_fall[spacing] = 0;
      foreach (phases[p]) begin
        int first;
        int tag;
        bit seen;
        first = fe_accepted.size();
        tag   = status();
        fe_reset_after(first, spacing, phases[p], seen);
        check_status();
        delivered[spacing]   += int'(evt_seen[tag]);
        before_fall[spacing] += int'(seen);
      end
      note($sformatf("STATUS %0d clk_fe cycles before rst_fe_n: %0d of 2 events delivered, %0d of them before the fall",
                     spacing, delivered[spacing], before_fall[spacing]));
    end

    // A front end that stops two clk_fe edges after the pin, so that
    // packets are accepted in the window after the fall
    fe_reset_lag   = 2;
    window_packets = 0;
    for (int spacing = 1; spacing <= 3; spacing++) begin
      foreach (phases[p]) begin
        int first;
        bit seen;
        window_tags.delete();
        first = fe_accepted.size();
        repeat (4) void'(status());
        fe_reset_after(first, spacing, phases[p], seen);
        check_status();
        window_packets += window_tags.size();
      end
    end
    fe_reset_lag = 0;
    note($sformatf("%0d packets accepted after rst_fe_n fell", window_packets));
    if (window_packets == 0)
      fail("no packet was accepted in the window after rst_fe_n fell");

    traffic(300);
    save_to(BASE_A);
    restore_from(BASE_A);
    traffic(200);
    drain();
  endtask

  // CONFIG, SET_BASE and STATUS queued behind a save when rst_fe_n falls
  task automatic run_fe_reset_queued();
    int tag;
    int queued;
    int distance;
    fe_gap_pct = 0;

    // Area C holds a valid image to restore from
    traffic(400);
    save_to(BASE_C);
    restore_from(BASE_C);

    // CUT_DELAY of 20 behind a STATUS and the save to D
    traffic(300);
    set_base(BASE_D);
    void'(preempt());
    wait_progress(ST_SAVING, "body writes", 200);
    void'(status());
    void'(config_register(0, 20));
    queued = status();
    while (fe_tx_q.size() > 0)
      cycles(1);
    cycles(20);
    reset_fe();
    if (mon_state != ST_SAVING)
      fail("the save ended before rst_fe_n fell");
    wait_ready();
    check_status();
    if (!evt_seen[queued])
      fail("the STATUS queued behind the save to D did not answer after rst_fe_n");
    restore_from(BASE_D);

    // The next save cuts at F + 20, and bases B and C wait behind it
    traffic(300);
    set_base(BASE_A);
    void'(preempt());
    wait_cut_read();
    distance = int'(mon_first_read - mon_freeze_cycle);
    note($sformatf("save after the queued CONFIG: first read after the cut at F + %0d", distance));
    if (distance < 20)
      fail($sformatf("first read after the cut at F + %0d after a CONFIG of CUT_DELAY 20", distance));
    wait_progress(ST_SAVING, "body writes", 200);
    set_base(BASE_B);
    set_base(BASE_C);
    queued = status();
    while (fe_tx_q.size() > 0)
      cycles(1);
    cycles(20);
    reset_fe();
    if (mon_state != ST_SAVING)
      fail("the save ended before rst_fe_n fell");
    wait_ready();
    check_status();
    if (!evt_seen[queued])
      fail("the STATUS queued behind the save to A did not answer after rst_fe_n");
    if (mon_state != ST_STOPPED)
      fail("the save to A did not finish after rst_fe_n");

    // The restore reads area C
    tag = restore();
    wait_event(tag);
    traffic(200);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    init_state();
    finishing   = 0;
    tag_counter = 0;
    script_on   = 0;
    script_idle();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fe_phase = 0.05 + 0.01 * $urandom_range(110);

    // Power-up reset of both domains
    #(40.0);
    rst_cu_n = 1;
    rst_fe_n = 1;
    wait_ready();
    check_status();

    case (test_name)
      "workload":          run_workload();
      "reuse":             run_reuse();
      "abort":             run_abort();
      "cu_reset":          run_cu_reset();
      "commands":          run_commands();
      "replay":            run_replay();
      "pkt_reset":         run_pkt_reset();
      "restore_order":     run_restore_order();
      "resets":            run_resets();
      "completion_burst":  run_completion_burst();
      "ordering":          run_ordering();
      "fe_reset": begin
        run_fe_reset_accepted();
        run_fe_reset_queued();
      end
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
