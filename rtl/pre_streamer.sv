// ----------------------------------------------------------------------------
// pre_streamer.sv : context streamer, staging banks and L1 port
// ----------------------------------------------------------------------------
module pre_streamer #(
  parameter int SB_ENTRIES  = 512,
  parameter int IDX_W       = $clog2(SB_ENTRIES),
  parameter int MEM_CREDITS = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Register-file port
  output logic                rf_rd_en,
  output logic [10:0]         rf_rd_addr,
  input  logic [1023:0]       rf_rd_data,
  output logic                rf_wr_en,
  output logic [10:0]         rf_wr_addr,
  output logic [1023:0]       rf_wr_data,

  // L1 port
  output logic                mem_req_valid,
  output logic                mem_req_write,
  output logic [41:0]         mem_req_addr,
  output logic [7:0]          mem_req_tag,
  output logic [511:0]        mem_req_data,
  input  logic                mem_req_credit,
  input  logic                mem_rsp_valid,
  input  logic                mem_rsp_write,
  input  logic [7:0]          mem_rsp_tag,
  input  logic [511:0]        mem_rsp_data,

  // Control
  input  logic                save_begin,
  input  logic                body_go,
  input  logic                cut_done,
  output logic                save_done,
  input  logic                restore_begin,
  output logic                restore_done,
  output logic                restore_bad,

  // Save-area addresses and restore order
  output logic [12:0]         line_num,
  input  logic [41:0]         line_addr,
  output logic                seq_begin,
  input  logic                seq_valid,
  input  logic [12:0]         seq_line,
  input  logic [12:0]         seq_count,
  output logic                seq_take,

  // Scoreboard
  output logic                line_rd_valid,
  output logic [IDX_W-2:0]    line_rd_index,
  output logic                state_rd_valid,
  output logic [1:0]          state_rd_line,
  output logic                slot_rd_valid,
  output logic                ws_rd_valid,
  input  logic [511:0]        sb_rd_data,
  output logic                rs_rec_valid,
  output logic [IDX_W-1:0]    rs_rec_entry,
  output logic [255:0]        rs_rec_data,
  output logic                st_load_valid,
  output logic [1:0]          st_load_line,
  output logic [511:0]        st_load_data,

  // Instruction capture
  input  logic                slot_line_valid,
  input  logic [5:0]          slot_line_index,
  output logic                slot_line_take,
  input  logic [255:0]        bitmap,
  output logic                bitmap_load,
  output logic [255:0]        bitmap_data,
  output logic                slot_wr_valid,
  output logic [7:0]          slot_wr_slot,
  output logic [95:0]         slot_wr_data,

  // Warp state
  input  logic                ws_line_valid,
  input  logic [3:0]          ws_line_index,
  output logic                ws_line_take,
  output logic                ws_wr_valid,
  output logic [6:0]          ws_wr_addr,
  output logic [63:0]         ws_wr_data
);

  import pre_pkg::*;

  localparam int REC_LINES  = rec_lines(SB_ENTRIES);
  localparam int ST_LINES   = state_lines(SB_ENTRIES);
  localparam int L_REC      = line_rec(SB_ENTRIES);
  localparam int L_STATE    = line_state(SB_ENTRIES);
  localparam int L_SLOT     = line_slot(SB_ENTRIES);
  localparam int L_BITMAP   = line_bitmap(SB_ENTRIES);
  localparam int L_WS       = line_ws(SB_ENTRIES);
  localparam int Q_REC      = seq_rec(SB_ENTRIES);
  localparam int Q_STATE    = seq_state(SB_ENTRIES);
  localparam int Q_BITMAP   = seq_bitmap(SB_ENTRIES);
  localparam int Q_SLOT     = seq_slot(SB_ENTRIES);
  localparam int Q_WS       = seq_ws(SB_ENTRIES);
  localparam int Q_TOTAL    = seq_total(SB_ENTRIES);
  localparam int CRED_W     = $clog2(MEM_CREDITS + 1);
  localparam int RECL_W     = IDX_W - 1;

  // Line sources
  localparam logic [3:0] SRC_HDR_INVALID = 4'd0;
  localparam logic [3:0] SRC_HDR_VALID   = 4'd1;
  localparam logic [3:0] SRC_SB          = 4'd2;
  localparam logic [3:0] SRC_SLOT        = 4'd3;
  localparam logic [3:0] SRC_WS          = 4'd4;
  localparam logic [3:0] SRC_BITMAP      = 4'd5;
  localparam logic [3:0] SRC_LOW         = 4'd6;
  localparam logic [3:0] SRC_HIGH        = 4'd7;
  localparam logic [3:0] SRC_READ        = 4'd8;

  // ==========================================================================
  // L1 port registers and credits
  // ==========================================================================
  logic                credit_q;
  logic [CRED_W-1:0]   credits;
  logic                credit_ok;
  logic                fire;
  logic                fire_write;
  logic                rsp_valid_q;
  logic                rsp_write_q;
  logic [7:0]          rsp_tag_q;
  logic [511:0]        rsp_data_q;
  logic                restoring;
  logic                rsp_clk;
  logic [7:0]          unacked;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q    <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      credit_q    <= mem_req_credit;
      rsp_valid_q <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_write_q <= mem_rsp_write;
    rsp_tag_q   <= mem_rsp_tag;
  end

  pre_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (rst | restoring),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= mem_rsp_data;
  end

  assign credit_ok = (credits != '0) | credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CRED_W'(MEM_CREDITS);
    end else begin
      credits <= credits + CRED_W'(credit_q) - CRED_W'(fire);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unacked <= '0;
    end else begin
      unacked <= unacked + 8'(fire_write) - 8'(rsp_valid_q & rsp_write_q);
    end
  end

  // ==========================================================================
  // Save sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    SV_IDLE,
    SV_HDR_INVALID,
    SV_HDR_WAIT,
    SV_BODY,
    SV_TAIL,
    SV_HDR_VALID,
    SV_DONE_WAIT
  } save_phase_t;

  save_phase_t         sv_phase;
  logic [RECL_W:0]     rec_sent;
  logic [1:0]          st_sent;
  logic [6:0]          slot_sent;
  logic [4:0]          ws_sent;
  logic                bitmap_sent;
  logic [11:0]         low_rd;
  logic [11:0]         high_rd;
  logic [11:0]         low_wr;
  logic [11:0]         high_wr;
  logic [11:0]         rf_issued;
  logic                body_complete;
  logic                sv_body;

  assign sv_body       = (sv_phase == SV_BODY) & body_go;
  assign body_complete = (rec_sent == (RECL_W + 1)'(REC_LINES)) &
                         (st_sent == 2'(ST_LINES)) &
                         (slot_sent == 7'(SLOT_LINES)) &
                         (ws_sent == 5'(WS_LINES)) &
                         bitmap_sent &
                         (low_rd == 12'(RF_ROWS)) &
                         (high_rd == 12'(RF_ROWS));

  // ==========================================================================
  // Pipeline stage 0, line selection
  // ==========================================================================
  logic [3:0]          s0_src;
  logic [12:0]         s0_line;
  logic [7:0]          s0_tag;
  logic                s0_want;
  logic [3:0]          s1_src;
  logic [3:0]          s2_src;
  logic [3:0]          s3_src;
  logic [3:0]          s4_src;
  logic                s1_valid;
  logic                s2_valid;
  logic                s3_valid;
  logic                s4_valid;
  logic [12:0]         s1_line;
  logic [12:0]         s2_line;
  logic [12:0]         s3_line;
  logic [41:0]         s4_addr;
  logic [7:0]          s1_tag;
  logic [7:0]          s2_tag;
  logic [7:0]          s3_tag;
  logic [7:0]          s4_tag;
  logic [5:0]          s1_row;
  logic [5:0]          s2_row;
  logic                pipe_empty;
  logic                slot_reserved;
  logic                ws_reserved;
  logic [5:0]          rf_decided;
  logic [5:0]          rf_row_pipe [6];
  logic                low_ready;
  logic                high_ready;
  logic                pick_low;
  logic                pick_high;

  typedef enum logic [2:0] {
    RS_IDLE,
    RS_HDR_READ,
    RS_HDR_WAIT,
    RS_HDR_CHECK,
    RS_BODY,
    RS_DONE
  } restore_phase_t;

  restore_phase_t      rs_phase;
  logic [12:0]         drain_q;
  logic                room;

  assign slot_reserved = (s1_valid & s1_src == SRC_SLOT) | (s2_valid & s2_src == SRC_SLOT);
  assign ws_reserved   = (s1_valid & s1_src == SRC_WS) | (s2_valid & s2_src == SRC_WS);
  assign pipe_empty    = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~mem_req_valid;

  // A staging pair read in stage 0 reaches the bank three cycles later. The
  // low pair is written five cycles after a register-file read decision and
  // the high pair six cycles after, so rf_decided[1] and rf_decided[2] name
  // the pair that is busy then.
  assign low_ready  = (low_rd != low_wr) & ~rf_decided[1];
  assign high_ready = (high_rd != high_wr) & ~rf_decided[2];
  assign pick_low   = low_ready & (~high_ready | (low_rd <= high_rd));
  assign pick_high  = high_ready & ~pick_low;

  assign room = (seq_count - drain_q) < 13'd128;

  always_comb begin
    s0_want = 1'b0;
    s0_src  = SRC_READ;
    s0_line = '0;
    s0_tag  = '0;
    if (sv_phase == SV_HDR_INVALID) begin
      s0_want = 1'b1;
      s0_src  = SRC_HDR_INVALID;
    end else if (sv_phase == SV_HDR_VALID) begin
      s0_want = 1'b1;
      s0_src  = SRC_HDR_VALID;
    end else if (sv_body) begin
      if (slot_line_valid && !slot_reserved) begin
        s0_want = 1'b1;
        s0_src  = SRC_SLOT;
        s0_line = 13'(L_SLOT) + 13'(slot_line_index);
      end else if (ws_line_valid && !ws_reserved) begin
        s0_want = 1'b1;
        s0_src  = SRC_WS;
        s0_line = 13'(L_WS) + 13'(ws_line_index);
      end else if (cut_done && !bitmap_sent) begin
        s0_want = 1'b1;
        s0_src  = SRC_BITMAP;
        s0_line = 13'(L_BITMAP);
      end else if (rec_sent != (RECL_W + 1)'(REC_LINES)) begin
        s0_want = 1'b1;
        s0_src  = SRC_SB;
        s0_line = 13'(L_REC) + 13'(rec_sent);
      end else if (st_sent != 2'(ST_LINES)) begin
        s0_want = 1'b1;
        s0_src  = SRC_SB;
        s0_line = 13'(L_STATE) + 13'(st_sent);
      end else if (pick_low) begin
        s0_want = 1'b1;
        s0_src  = SRC_LOW;
        s0_line = 13'(1) + {low_rd, 1'b0};
      end else if (pick_high) begin
        s0_want = 1'b1;
        s0_src  = SRC_HIGH;
        s0_line = 13'(2) + {high_rd, 1'b0};
      end
    end else if (rs_phase == RS_HDR_READ) begin
      s0_want = 1'b1;
      s0_src  = SRC_READ;
      s0_line = '0;
      s0_tag  = 8'h80;
    end else if (rs_phase == RS_BODY && seq_valid && room) begin
      s0_want = 1'b1;
      s0_src  = SRC_READ;
      s0_line = seq_line;
      s0_tag  = {1'b0, seq_count[6:0]};
    end
  end

  assign fire       = s0_want & credit_ok;
  assign fire_write = fire & (s0_src != SRC_READ);
  assign seq_take   = fire & (rs_phase == RS_BODY);

  assign line_rd_valid  = fire & sv_body & (s0_src == SRC_SB) & (rec_sent != (RECL_W + 1)'(REC_LINES));
  assign line_rd_index  = rec_sent[RECL_W-1:0];
  assign state_rd_valid = fire & sv_body & (s0_src == SRC_SB) & (rec_sent == (RECL_W + 1)'(REC_LINES));
  assign state_rd_line  = st_sent;
  assign slot_rd_valid  = fire & sv_body & (s0_src == SRC_SLOT);
  assign ws_rd_valid    = fire & sv_body & (s0_src == SRC_WS);

  // ==========================================================================
  // Save counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst || save_begin) begin
      rec_sent    <= '0;
      st_sent     <= '0;
      slot_sent   <= '0;
      ws_sent     <= '0;
      bitmap_sent <= 1'b0;
      low_rd      <= '0;
      high_rd     <= '0;
    end else if (fire && sv_body) begin
      case (s0_src)
        SRC_SB: begin
          if (rec_sent != (RECL_W + 1)'(REC_LINES)) begin
            rec_sent <= rec_sent + 1'b1;
          end else begin
            st_sent <= st_sent + 1'b1;
          end
        end
        SRC_SLOT:   slot_sent   <= slot_sent + 1'b1;
        SRC_WS:     ws_sent     <= ws_sent + 1'b1;
        SRC_BITMAP: bitmap_sent <= 1'b1;
        SRC_LOW:    low_rd      <= low_rd + 1'b1;
        SRC_HIGH:   high_rd     <= high_rd + 1'b1;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_phase  <= SV_IDLE;
      save_done <= 1'b0;
    end else begin
      save_done <= 1'b0;
      case (sv_phase)
        SV_IDLE: begin
          if (save_begin) begin
            sv_phase <= SV_HDR_INVALID;
          end
        end
        SV_HDR_INVALID: begin
          if (fire) begin
            sv_phase <= SV_HDR_WAIT;
          end
        end
        SV_HDR_WAIT: begin
          if (unacked == '0 && pipe_empty) begin
            sv_phase <= SV_BODY;
          end
        end
        SV_BODY: begin
          if (body_complete) begin
            sv_phase <= SV_TAIL;
          end
        end
        SV_TAIL: begin
          if (unacked == '0 && pipe_empty) begin
            sv_phase <= SV_HDR_VALID;
          end
        end
        SV_HDR_VALID: begin
          if (fire) begin
            sv_phase <= SV_DONE_WAIT;
          end
        end
        SV_DONE_WAIT: begin
          if (unacked == '0 && pipe_empty) begin
            sv_phase  <= SV_IDLE;
            save_done <= 1'b1;
          end
        end
        default: begin
          sv_phase <= SV_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Register-file reader
  // ==========================================================================
  // Rows are read at most every other cycle, because each row takes two
  // staging writes, one for each pair. Reading stops while 64 rows are in
  // the staging banks and not yet read out by both pairs.
  logic                rf_decide;
  logic [11:0]         read_out;
  logic                rf_data_clk;
  logic [1023:0]       rf_rd_data_q;

  assign read_out  = (low_rd < high_rd) ? low_rd : high_rd;
  assign rf_decide = (sv_phase == SV_BODY) & cut_done & (rf_issued != 12'(RF_ROWS)) &
                     ~rf_decided[0] & ((rf_issued - read_out) < 12'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_rd_en   <= 1'b0;
      rf_decided <= '0;
    end else begin
      rf_rd_en   <= rf_decide;
      rf_decided <= {rf_decided[4:0], rf_decide};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || save_begin) begin
      rf_issued <= '0;
      low_wr    <= '0;
      high_wr   <= '0;
    end else begin
      if (rf_decide) begin
        rf_issued <= rf_issued + 1'b1;
      end
      if (rf_decided[4]) begin
        low_wr <= low_wr + 1'b1;
      end
      if (rf_decided[5]) begin
        high_wr <= high_wr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rf_rd_addr     <= rf_issued[10:0];
    rf_row_pipe[0] <= rf_issued[5:0];
    for (int k = 1; k < 6; k++) begin
      rf_row_pipe[k] <= rf_row_pipe[k-1];
    end
  end

  pre_clock_gate u_rf_data_gate (
    .clk       (clk),
    .enable    (rst | rf_decided[2]),
    .scan_en   (scan_en),
    .gated_clk (rf_data_clk)
  );

  always_ff @(posedge rf_data_clk) begin
    rf_rd_data_q <= rf_rd_data;
  end

  // ==========================================================================
  // Restore sequence and drain
  // ==========================================================================
  logic [127:0]        filled;
  logic                rsp_body;
  logic                rsp_header;
  logic                header_ok;
  logic [10:0]         drain_row;
  logic                got_low;
  logic                got_high;
  logic                drain_rf;
  logic                rd_low;
  logic                rd_high;
  logic                rd_other;
  logic [6:0]          rd_entry;
  logic                drain_read;
  logic                drain_pair;
  logic [1:0]          dp_valid;
  logic [1:0]          dp_pair;
  logic [1:0]          dp_second;
  logic [1:0]          dp_rf;
  logic [10:0]         dp_row [2];
  logic [2:0]          dp_seg [2];
  logic [12:0]         dp_index [2];
  logic                other_busy;
  logic                disp_busy;
  logic [2:0]          disp_seg;
  logic [2:0]          disp_step;
  logic                disp_last;
  logic [511:0]        hold_low;
  logic [511:0]        hold_high;
  logic [511:0]        holding;
  logic                hold_pair;
  logic [2:0]          drain_seg;
  logic [12:0]         drain_index;
  logic                drain_finished;

  assign rsp_body   = rsp_valid_q & ~rsp_write_q & ~rsp_tag_q[7] & (rs_phase == RS_BODY);
  assign rsp_header = rsp_valid_q & ~rsp_write_q & rsp_tag_q[7] & (rs_phase == RS_HDR_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      restoring <= 1'b0;
    end else if (restore_begin) begin
      restoring <= 1'b1;
    end else if (rs_phase == RS_DONE) begin
      restoring <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_header) begin
      header_ok <= (rsp_data_q == header_line(SB_ENTRIES, 1'b1));
    end
  end

  always_comb begin
    if (drain_q < 13'(Q_STATE)) begin
      drain_seg   = SEG_REC;
      drain_index = drain_q - 13'(Q_REC);
    end else if (drain_q < 13'(Q_BITMAP)) begin
      drain_seg   = SEG_STATE;
      drain_index = drain_q - 13'(Q_STATE);
    end else if (drain_q < 13'(Q_SLOT)) begin
      drain_seg   = SEG_BITMAP;
      drain_index = '0;
    end else if (drain_q < 13'(Q_WS)) begin
      drain_seg   = SEG_SLOT;
      drain_index = drain_q - 13'(Q_SLOT);
    end else begin
      drain_seg   = SEG_WS;
      drain_index = drain_q - 13'(Q_WS);
    end
  end

  // Response writes own their pair in the next cycle, so the drain reads
  // only the other pair then.
  assign drain_rf  = (rs_phase == RS_BODY) & (drain_q < 13'(Q_REC));
  assign drain_row = drain_q[11:1];
  assign rd_low    = drain_rf & ~got_low & filled[{drain_row[5:0], 1'b0}] &
                     ~(rsp_body & ~rsp_tag_q[0]);
  assign rd_high   = drain_rf & ~got_high & ~rd_low & filled[{drain_row[5:0], 1'b1}] &
                     ~(rsp_body & rsp_tag_q[0]);
  assign other_busy = disp_busy | (|dp_valid);
  assign rd_other  = (rs_phase == RS_BODY) & (drain_q >= 13'(Q_REC)) & (drain_q != 13'(Q_TOTAL)) &
                     ~other_busy & filled[drain_q[6:0]] & ~(rsp_body & (rsp_tag_q[0] == drain_q[0]));
  assign drain_read = rd_low | rd_high | rd_other;
  assign drain_pair = rd_high | (rd_other & drain_q[0]);
  assign rd_entry   = rd_low ? {drain_row[5:0], 1'b0} :
                      rd_high ? {drain_row[5:0], 1'b1} : drain_q[6:0];

  always_ff @(posedge clk) begin
    if (rst || restore_begin) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (rsp_body && rsp_tag_q[6:0] == 7'(i)) begin
          filled[i] <= 1'b1;
        end else if (drain_read && rd_entry == 7'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restore_begin) begin
      drain_q  <= '0;
      got_low  <= 1'b0;
      got_high <= 1'b0;
    end else if (rd_low || rd_high) begin
      if ((rd_low && got_high) || (rd_high && got_low)) begin
        drain_q  <= drain_q + 13'd2;
        got_low  <= 1'b0;
        got_high <= 1'b0;
      end else begin
        got_low  <= got_low | rd_low;
        got_high <= got_high | rd_high;
      end
    end else if (rd_other) begin
      drain_q <= drain_q + 1'b1;
    end
  end

  // Drain read pipeline, two cycles to the bank output
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_valid <= '0;
    end else begin
      dp_valid <= {dp_valid[0], drain_read};
    end
  end

  always_ff @(posedge clk) begin
    dp_pair[0]   <= drain_pair;
    dp_pair[1]   <= dp_pair[0];
    dp_second[0] <= (rd_low & got_high) | (rd_high & got_low);
    dp_second[1] <= dp_second[0];
    dp_rf[0]     <= rd_low | rd_high;
    dp_rf[1]     <= dp_rf[0];
    dp_row[0]    <= drain_row;
    dp_row[1]    <= dp_row[0];
    dp_seg[0]    <= drain_seg;
    dp_seg[1]    <= dp_seg[0];
    dp_index[0]  <= drain_index;
    dp_index[1]  <= dp_index[0];
  end

  // ==========================================================================
  // Staging banks
  // ==========================================================================
  logic [511:0]        stage_rdata [2];
  logic                stage_read_low;
  logic                stage_read_high;

  assign stage_read_low  = s2_valid & (s2_src == SRC_LOW);
  assign stage_read_high = s2_valid & (s2_src == SRC_HIGH);

  // Bank b of both pairs carries L1 bits 256b to 256b+255, and the two face
  // each other across one channel, so the banks of a pair stand in different
  // channels. Each bank has its own copy of the pair's controls and its own
  // write-data gate. keep stops synthesis from merging the copies.
  for (genvar p = 0; p < 2; p++) begin : g_stage
    logic [1:0]    ce;
    logic [1:0]    we;
    logic [1:0][5:0] addr;
    logic [511:0]  wdata;
    logic          save_write;
    logic          rsp_write;
    logic          save_read;
    logic          drain_here;
    logic          wdata_load;
    logic [1:0]    wdata_clk;
    logic [5:0]    next_addr;

    assign save_write = rf_decided[3 + p];
    assign rsp_write  = rsp_body & (rsp_tag_q[0] == 1'(p));
    assign save_read  = (p == 0) ? stage_read_low : stage_read_high;
    assign drain_here = drain_read & (drain_pair == 1'(p));
    assign wdata_load = rf_decided[3] | rsp_write;

    always_comb begin
      if (save_write) begin
        next_addr = rf_row_pipe[3 + p];
      end else if (rsp_write) begin
        next_addr = rsp_tag_q[6:1];
      end else if (save_read) begin
        next_addr = s2_row;
      end else begin
        next_addr = rd_entry[6:1];
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          ce[b] <= 1'b0;
          we[b] <= 1'b0;
        end else begin
          ce[b] <= save_write | rsp_write | save_read | drain_here;
          we[b] <= save_write | rsp_write;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        addr[b] <= next_addr;
      end

      pre_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (rst | wdata_load),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk[b])
      );

      always_ff @(posedge wdata_clk[b]) begin
        wdata[256*b +: 256] <= restoring ? rsp_data_q[256*b +: 256] : rf_rd_data_q[512*p + 256*b +: 256];
      end
    end

    pre_sram_64x256 u_bank0 (
      .clk   (clk),
      .ce    (ce[0]),
      .we    (we[0]),
      .addr  (addr[0]),
      .wdata (wdata[255:0]),
      .rdata (stage_rdata[p][255:0])
    );

    pre_sram_64x256 u_bank1 (
      .clk   (clk),
      .ce    (ce[1]),
      .we    (we[1]),
      .addr  (addr[1]),
      .wdata (wdata[511:256]),
      .rdata (stage_rdata[p][511:256])
    );
  end

  // ==========================================================================
  // Register-file writer and dispatch
  // ==========================================================================
  logic          hold_clk;
  logic          hold_low_clk;
  logic          hold_high_clk;
  logic          rf_wr_clk;
  logic          hold_load;
  logic          rf_wr_load;

  assign hold_load  = dp_valid[1] & ~(dp_rf[1] & dp_second[1]);
  assign rf_wr_load = dp_valid[1] & dp_rf[1] & dp_second[1];

  pre_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (rst | hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // The record banks, the state, the slot banks and the warp-state port read
  // their own copy of the held line. Behind a multiplexer of the two pair
  // registers, each bit of both pairs ran to all four along the block.
  always_ff @(posedge hold_clk) begin
    hold_pair <= dp_pair[1];
    holding   <= dp_pair[1] ? stage_rdata[1] : stage_rdata[0];
  end

  // Each staging pair has its own holding register beside its channel, so
  // that each half of rf_wr_data is fed by one pair only and no 512-bit
  // multiplexer spans the two channels.
  pre_clock_gate u_hold_low_gate (
    .clk       (clk),
    .enable    (rst | (hold_load & ~dp_pair[1])),
    .scan_en   (scan_en),
    .gated_clk (hold_low_clk)
  );

  pre_clock_gate u_hold_high_gate (
    .clk       (clk),
    .enable    (rst | (hold_load & dp_pair[1])),
    .scan_en   (scan_en),
    .gated_clk (hold_high_clk)
  );

  always_ff @(posedge hold_low_clk) begin
    hold_low <= stage_rdata[0];
  end

  always_ff @(posedge hold_high_clk) begin
    hold_high <= stage_rdata[1];
  end

  pre_clock_gate u_rf_wr_gate (
    .clk       (clk),
    .enable    (rst | rf_wr_load),
    .scan_en   (scan_en),
    .gated_clk (rf_wr_clk)
  );

  always_ff @(posedge rf_wr_clk) begin
    if (hold_pair) begin
      rf_wr_data <= {hold_high, stage_rdata[0]};
    end else begin
      rf_wr_data <= {stage_rdata[1], hold_low};
    end
    rf_wr_addr <= dp_row[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_wr_en <= 1'b0;
    end else begin
      rf_wr_en <= rf_wr_load;
    end
  end

  always_comb begin
    case (disp_seg)
      SEG_REC:  disp_last = (disp_step == 3'd1);
      SEG_SLOT: disp_last = (disp_step == 3'd3);
      SEG_WS:   disp_last = (disp_step == 3'd7);
      default:  disp_last = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || restore_begin) begin
      disp_busy <= 1'b0;
      disp_step <= '0;
    end else if (dp_valid[1] && !dp_rf[1]) begin
      disp_busy  <= 1'b1;
      disp_step  <= '0;
    end else if (disp_busy) begin
      disp_step <= disp_step + 1'b1;
      if (disp_last) begin
        disp_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dp_valid[1] && !dp_rf[1]) begin
      disp_seg <= dp_seg[1];
    end
  end

  // Dispatch copies
  // Each destination has its own copy of the step and index registers, in
  // the same cycle, because one register fanned out to the record banks, the
  // scoreboard state, the slot banks and the warp-state port along the whole
  // block. keep stops synthesis from merging the copies.
  logic                rec_busy;
  logic [3:0]          rec_half;
  logic [IDX_W-2:0]    rec_index;
  logic [1:0]          state_line;
  logic [1:0]          slot_step;
  logic [5:0]          slot_index;
  logic [2:0]          ws_step;
  logic [3:0]          ws_index;

  // rec_busy is disp_busy of a record segment
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || restore_begin) begin
      rec_busy <= 1'b0;
    end else if (dp_valid[1] && !dp_rf[1]) begin
      rec_busy <= (dp_seg[1] == SEG_REC);
    end else if (disp_busy && disp_last) begin
      rec_busy <= 1'b0;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_rec_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || restore_begin || (dp_valid[1] && !dp_rf[1])) begin
        rec_half[q] <= 1'b0;
      end else if (disp_busy) begin
        rec_half[q] <= ~rec_half[q];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || restore_begin || (dp_valid[1] && !dp_rf[1])) begin
      slot_step <= '0;
    end else if (disp_busy) begin
      slot_step <= slot_step + 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || restore_begin || (dp_valid[1] && !dp_rf[1])) begin
      ws_step <= '0;
    end else if (disp_busy) begin
      ws_step <= ws_step + 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (dp_valid[1] && !dp_rf[1]) begin
      rec_index  <= dp_index[1][IDX_W-2:0];
      state_line <= dp_index[1][1:0];
      slot_index <= dp_index[1][5:0];
      ws_index   <= dp_index[1][3:0];
    end
  end

  assign rs_rec_valid  = rec_busy;
  assign rs_rec_entry  = {rec_index, rec_half[0]};

  for (genvar q = 0; q < 4; q++) begin : g_rec_data
    assign rs_rec_data[64*q +: 64] = rec_half[q] ? holding[256+64*q +: 64] : holding[64*q +: 64];
  end
  assign st_load_valid = disp_busy & (disp_seg == SEG_STATE);
  assign st_load_line  = state_line;
  assign st_load_data  = holding;
  assign bitmap_load   = disp_busy & (disp_seg == SEG_BITMAP);
  assign bitmap_data   = holding[255:0];
  assign slot_wr_valid = disp_busy & (disp_seg == SEG_SLOT);
  assign slot_wr_slot  = {slot_index, slot_step};
  assign slot_wr_data  = holding[128*slot_step +: 96];
  assign ws_wr_valid   = disp_busy & (disp_seg == SEG_WS);
  assign ws_wr_addr    = {ws_index, ws_step};
  assign ws_wr_data    = holding[64*ws_step +: 64];

  // ==========================================================================
  // Restore phases
  // ==========================================================================
  assign drain_finished = (drain_q == 13'(Q_TOTAL)) & ~disp_busy & (dp_valid == '0) &
                          ~rf_wr_en & ~rf_wr_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_phase     <= RS_IDLE;
      restore_done <= 1'b0;
      restore_bad  <= 1'b0;
      seq_begin    <= 1'b0;
    end else begin
      restore_done <= 1'b0;
      seq_begin    <= 1'b0;
      case (rs_phase)
        RS_IDLE: begin
          if (restore_begin) begin
            rs_phase <= RS_HDR_READ;
          end
        end
        RS_HDR_READ: begin
          if (fire) begin
            rs_phase <= RS_HDR_WAIT;
          end
        end
        RS_HDR_WAIT: begin
          if (rsp_header) begin
            rs_phase <= RS_HDR_CHECK;
          end
        end
        RS_HDR_CHECK: begin
          if (header_ok) begin
            rs_phase  <= RS_BODY;
            seq_begin <= 1'b1;
          end else begin
            rs_phase     <= RS_DONE;
            restore_done <= 1'b1;
            restore_bad  <= 1'b1;
          end
        end
        RS_BODY: begin
          if (drain_finished && !seq_begin) begin
            rs_phase     <= RS_DONE;
            restore_done <= 1'b1;
            restore_bad  <= 1'b0;
          end
        end
        default: begin
          rs_phase <= RS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Pipeline stages 1 to 4 and the request registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= fire;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_src  <= s0_src;
    s2_src  <= s1_src;
    s3_src  <= s2_src;
    s4_src  <= s3_src;
    s1_line <= s0_line;
    s2_line <= s1_line;
    s3_line <= s2_line;
    s4_addr <= line_addr;
    s1_tag  <= s0_tag;
    s2_tag  <= s1_tag;
    s3_tag  <= s2_tag;
    s4_tag  <= s3_tag;
    s1_row  <= (s0_src == SRC_LOW) ? low_rd[5:0] : high_rd[5:0];
    s2_row  <= s1_row;
  end

  // The scoreboard's east line register copies a slot or warp-state line in
  // stage 2, so the assembly register is released then.
  assign slot_line_take = s2_valid & (s2_src == SRC_SLOT);
  assign ws_line_take   = s2_valid & (s2_src == SRC_WS);

  // The save-area address is added in stage 3 and registered, because the
  // adder sits in the replay sequencer across the block from the L1 port.
  // The base cannot change while a command runs.
  assign line_num       = s3_line;

  logic [511:0]  line_data;
  logic          req_data_clk;

  // Slot and warp-state lines come through the scoreboard's read register
  always_comb begin
    case (s4_src)
      SRC_HDR_INVALID: line_data = header_line(SB_ENTRIES, 1'b0);
      SRC_HDR_VALID:   line_data = header_line(SB_ENTRIES, 1'b1);
      SRC_SB,
      SRC_SLOT,
      SRC_WS:          line_data = sb_rd_data;
      SRC_BITMAP:      line_data = {256'd0, bitmap};
      SRC_LOW:         line_data = stage_rdata[0];
      SRC_HIGH:        line_data = stage_rdata[1];
      default:         line_data = '0;
    endcase
  end

  pre_clock_gate u_req_data_gate (
    .clk       (clk),
    .enable    (rst | (s4_valid & (s4_src != SRC_READ))),
    .scan_en   (scan_en),
    .gated_clk (req_data_clk)
  );

  always_ff @(posedge req_data_clk) begin
    mem_req_data <= line_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_req_write <= (s4_src != SRC_READ);
    mem_req_addr  <= s4_addr;
    mem_req_tag   <= s4_tag;
  end

endmodule
