// ----------------------------------------------------------------------------
// stage_reads_check.sv : high staging pair read order and read-data use
// ----------------------------------------------------------------------------
module stage_reads_check #(
  parameter bit INVARIANTS = 1
) (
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
  input  logic           pkt_evt_ready,
  input  logic [1:0][5:0] word
);

  // Streamer line sources
  localparam logic [3:0] SRC_HIGH = 4'd7;

  // ==========================================================================
  // Engine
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
  // Inputs
  // ==========================================================================
  // Mode func only. The RTL holds no scan chains, so it has no shift
  // behaviour to check.
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // Bank read-data use, common to both banks
  // ==========================================================================
  // The bank's read data is loaded into mem_req_data, holding, hold_high and
  // rf_wr_data. These are the load conditions of each without the reset.
  logic           start = 1'b1;
  logic           hold_load;
  logic           req_take;
  logic           hold_take;
  logic           rf_take;
  logic           hold_pair;

  always_ff @(posedge clk_cu) begin
    start <= 1'b0;
  end

  assign hold_load = dut.u_streamer.rst | dut.u_streamer.hold_load;
  assign req_take  = dut.u_streamer.s4_valid & (dut.u_streamer.s4_src == SRC_HIGH);
  assign hold_take = dut.u_streamer.hold_load & dut.u_streamer.dp_pair[1];
  assign rf_take   = dut.u_streamer.rf_wr_load & ~hold_pair;

  // hold_pair sits behind a clock gate, which the check cannot take as a
  // clock, so it is repeated here as a flop with the gate's enable
  always_ff @(posedge clk_cu) begin
    if (hold_load) begin
      hold_pair <= dut.u_streamer.dp_pair[1];
    end
  end

  // ==========================================================================
  // Invariants of the engine that the induction needs
  // ==========================================================================
  // Save counters of the high pair. A register-file row decided in cycle d
  // is in rf_decided[k] in cycle d+1+k, is written to the high pair in cycle
  // d+6 and counted in high_wr from cycle d+7. A high pair read picked in
  // cycle t is in stage k in cycle t+k and reads the bank in cycle t+3.
  localparam logic [3:0] C_RUN        = 4'd0;
  localparam logic [3:0] C_SV_STOP    = 4'd1;
  localparam logic [3:0] C_SV_ACK     = 4'd2;
  localparam logic [3:0] C_SV_BODY    = 4'd3;
  localparam logic [3:0] C_RS_BODY    = 4'd7;
  localparam logic [3:0] C_RS_REPLAY  = 4'd10;
  localparam logic [3:0] C_RS_RELEASE = 4'd11;
  localparam logic [2:0] SV_IDLE      = 3'd0;
  localparam logic [2:0] SV_BODY      = 3'd3;
  localparam logic [2:0] SV_TAIL      = 3'd4;
  localparam logic [2:0] SV_HDR_VALID = 3'd5;
  localparam logic [2:0] SV_DONE_WAIT = 3'd6;
  localparam logic [2:0] RS_IDLE      = 3'd0;
  localparam logic [2:0] RS_BODY      = 3'd4;
  localparam logic [2:0] RS_DONE      = 3'd5;

  logic [3:0]     phase;
  logic [2:0]     sv_phase;
  logic [2:0]     rs_phase;
  logic [5:0]     decided;
  logic [11:0]    issued;
  logic [11:0]    written;
  logic [11:0]    picked;
  logic [11:0]    done;
  logic [1:0]     pending;
  logic [11:0]    in_flight;
  logic           high_s1;
  logic           high_s2;
  logic           high_s3;
  logic [11:0]    row [6];

  assign phase    = dut.u_control.phase;
  assign sv_phase = dut.u_streamer.sv_phase;
  assign rs_phase = dut.u_streamer.rs_phase;
  assign decided  = dut.u_streamer.rf_decided;
  assign issued   = dut.u_streamer.rf_issued;
  assign written  = dut.u_streamer.high_wr;
  assign picked   = dut.u_streamer.high_rd;
  assign high_s1  = dut.u_streamer.s1_valid & (dut.u_streamer.s1_src == SRC_HIGH);
  assign high_s2  = dut.u_streamer.s2_valid & (dut.u_streamer.s2_src == SRC_HIGH);
  assign high_s3  = dut.u_streamer.s3_valid & (dut.u_streamer.s3_src == SRC_HIGH);
  assign pending  = 2'(high_s1) + 2'(high_s2) + 2'(high_s3);
  assign done     = picked - 12'(pending);

  // Drain pipeline stages holding the first or the second read of a row
  logic [1:0]     first;
  logic [1:0]     second;

  for (genvar k = 0; k < 2; k++) begin : g_drain_stage
    assign first[k]  = dut.u_streamer.dp_valid[k] & dut.u_streamer.dp_rf[k] & ~dut.u_streamer.dp_second[k];
    assign second[k] = dut.u_streamer.dp_valid[k] & dut.u_streamer.dp_rf[k] & dut.u_streamer.dp_second[k];
  end

  // Row of the decision in rf_decided[k], after the older ones in flight
  always_comb begin
    in_flight = '0;
    for (int k = 0; k < 6; k++) begin
      in_flight = in_flight + 12'(decided[k]);
    end
    for (int k = 0; k < 6; k++) begin
      row[k] = written;
      for (int j = k + 1; j < 6; j++) begin
        row[k] = row[k] + 12'(decided[j]);
      end
    end
  end

  if (INVARIANTS) begin : g_invariants
    always_comb begin
      // Phases
      assert (phase <= 4'd12);
      assert (sv_phase <= 3'd6);
      assert (rs_phase <= 3'd5);
      assert (dut.rst[2] == dut.rst[4]);
      if (sv_phase != SV_IDLE) begin
        assert (phase == C_SV_STOP || phase == C_SV_ACK || phase == C_SV_BODY);
      end
      if (dut.u_control.save_begin) begin
        assert (phase == C_SV_STOP && sv_phase == SV_IDLE);
      end
      if (sv_phase == SV_TAIL || sv_phase == SV_HDR_VALID || sv_phase == SV_DONE_WAIT) begin
        assert (phase == C_SV_BODY);
      end
      if (phase == C_RUN || phase == C_SV_STOP || phase == C_SV_ACK || phase >= C_RS_REPLAY) begin
        assert (!dut.u_control.lsu_ret_discard);
      end
      if (phase == C_RUN || phase == C_SV_STOP || phase == C_SV_ACK || phase >= C_RS_RELEASE) begin
        assert (!dut.u_control.cut_done);
      end
      if ((phase == C_SV_STOP || phase == C_SV_ACK) && !dut.u_control.save_begin) begin
        assert (issued == '0 && picked == '0 && dut.u_streamer.low_rd == '0);
        assert (decided == '0 && pending == '0);
      end
      if (dut.u_streamer.save_done) begin
        assert (phase == C_SV_BODY && sv_phase == SV_IDLE);
      end
      if (rs_phase != RS_IDLE) begin
        assert (phase == C_RS_BODY);
      end
      if (dut.u_control.restore_begin) begin
        assert (phase == C_RS_BODY && rs_phase == RS_IDLE);
      end
      if (dut.u_streamer.restore_done) begin
        assert (phase == C_RS_BODY && rs_phase == RS_DONE);
      end

      // Register-file reader
      assert ((decided & (decided >> 1)) == '0);
      assert (issued <= 12'd2048);
      assert (done <= picked && picked <= written && written <= issued);
      assert (dut.u_streamer.low_rd <= dut.u_streamer.low_wr && dut.u_streamer.low_wr <= issued);
      assert (issued == written + in_flight);
      assert (issued == dut.u_streamer.low_wr + in_flight - 12'(decided[5]));
      assert (written - picked <= 12'd64);
      assert (picked - done == 12'(pending));
      assert (written - done <= 12'd64);
      if (sv_phase != SV_BODY) begin
        assert (decided == '0);
        assert (written == picked);
      end
      if (sv_phase != SV_BODY && sv_phase != SV_TAIL) begin
        assert (pending == '0);
      end
      for (int k = 0; k < 6; k++) begin
        if (decided[k]) begin
          assert (dut.u_streamer.rf_row_pipe[k] == row[k][5:0]);
        end
      end
      if (decided[0]) begin
        assert (row[0] - (picked - 12'(high_s1)) <= 12'd63);
      end
      if (decided[1]) begin
        assert (row[1] - (picked - 12'(high_s1) - 12'(high_s2)) <= 12'd63);
      end
      for (int k = 2; k < 6; k++) begin
        if (decided[k]) begin
          assert (row[k] - done <= 12'd63);
        end
      end

      // Drain reads in flight. The two halves of a register-file row are
      // read one after the other, and the first one sets hold_pair.
      if (rs_phase != RS_BODY) begin
        assert (dut.u_streamer.dp_valid == '0);
        assert (!dut.u_streamer.got_low && !dut.u_streamer.got_high);
      end
      assert (!(dut.u_streamer.got_low && dut.u_streamer.got_high));
      if (dut.u_streamer.got_low || dut.u_streamer.got_high) begin
        assert (dut.u_streamer.drain_rf);
      end
      if (second[1]) begin
        assert (hold_pair != dut.u_streamer.dp_pair[1]);
      end
      if (second[0]) begin
        if (first[1]) begin
          assert (dut.u_streamer.dp_pair[1] != dut.u_streamer.dp_pair[0]);
        end else begin
          assert (hold_pair != dut.u_streamer.dp_pair[0]);
        end
      end
      if (dut.u_streamer.got_low || dut.u_streamer.got_high) begin
        if (first[0]) begin
          assert (dut.u_streamer.dp_pair[0] == dut.u_streamer.got_high);
        end else if (first[1]) begin
          assert (dut.u_streamer.dp_pair[1] == dut.u_streamer.got_high);
        end else begin
          assert (hold_pair == dut.u_streamer.got_high);
        end
      end

      // High pair reads in flight
      assert (!(decided[3] && high_s1));
      assert (!(decided[4] && high_s2));
      assert (!(decided[5] && high_s3));
      if (high_s1) begin
        assert (dut.u_streamer.s1_row == 6'(picked - 12'd1));
      end
      if (high_s2) begin
        assert (dut.u_streamer.s2_row == 6'(picked - 12'd1 - 12'(high_s1)));
      end
    end
  end

  // ==========================================================================
  // One word of each bank of the high pair
  // ==========================================================================
  // word is any address, chosen at the start and then held. changed says
  // that a mutant's copy of the word may differ from the engine's, which is
  // so from any read of the word until the engine writes it again.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [5:0]   word_held;
    logic         changed;
    logic         last_read;

    assign ce   = dut.u_streamer.g_stage[1].ce[b];
    assign we   = dut.u_streamer.g_stage[1].we[b];
    assign addr = dut.u_streamer.g_stage[1].addr[b];

    always_ff @(posedge clk_cu) begin
      word_held <= word[b];
      if (ce && addr == word[b]) begin
        changed <= ~we;
      end
    end

    always_ff @(posedge clk_cu) begin
      last_read <= ce & ~we;
    end

    always_comb begin
      if (!start) begin
        assume (word[b] == word_held);
      end

      // A word read since its last write is not read again
      if (ce && !we && addr == word[b]) begin
        assert (!changed);
      end

      // Read data is taken only in the cycle after a read
      if (req_take || hold_take || rf_take) begin
        assert (last_read);
      end
    end

    // Bank pins against the save and restore state
    if (INVARIANTS) begin : g_invariants
      always_comb begin
        if (rs_phase == RS_IDLE) begin
          assert (ce == (decided[5] | high_s3));
          assert (we == decided[5]);
          if (decided[5]) begin
            assert (addr == row[5][5:0]);
          end
          if (high_s3) begin
            assert (addr == done[5:0]);
          end
        end else begin
          assert (decided == '0 && pending == '0 && sv_phase == SV_IDLE);
        end
        if (dut.u_streamer.dp_valid[0] && dut.u_streamer.dp_pair[0]) begin
          assert (ce && !we);
        end

        // A changed word is outside the rows written and not yet read
        if (changed) begin
          assert (12'(6'(word[b] - done[5:0])) >= written - done);
        end

        // A filled word of the high pair is not changed, or is being written
        if (rs_phase != RS_IDLE && dut.u_streamer.filled[{word[b], 1'b1}]) begin
          assert (!changed || (ce && we && addr == word[b]));
        end
      end
    end
  end

endmodule
