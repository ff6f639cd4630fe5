// ----------------------------------------------------------------------------
// pre_replay.sv : save-area addresses, restore read order and replay
// ----------------------------------------------------------------------------
module pre_replay #(
  parameter int SB_ENTRIES      = 512,
  parameter int IDX_W           = $clog2(SB_ENTRIES),
  parameter int LSU_RPL_CREDITS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Save-area address
  input  logic [29:0]            base,
  input  logic [12:0]            line_num,
  output logic [41:0]            line_addr,

  // Restore read order
  input  logic                   seq_begin,
  output logic                   seq_valid,
  output logic [12:0]            seq_line,
  output logic [12:0]            seq_count,
  input  logic                   seq_take,

  // Replay
  input  logic                   replay_begin,
  output logic                   replay_done,
  input  logic [SB_ENTRIES-1:0]  outstanding,
  output logic                   rpl_rd_valid,
  output logic [IDX_W-1:0]       rpl_rd_entry,
  input  logic [511:0]           rec_rd_data,

  // Load-store replay port
  output logic                   lsu_rpl_valid,
  output logic [IDX_W-1:0]       lsu_rpl_index,
  output logic [255:0]           lsu_rpl_data,
  input  logic                   lsu_rpl_credit
);

  import pre_pkg::*;

  localparam int GROUPS  = SB_ENTRIES / 64;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int CRED_W  = $clog2(LSU_RPL_CREDITS + 1);

  // ==========================================================================
  // Save-area address
  // ==========================================================================
  // The base is aligned to 4 KB, so only its upper 30 bits take a carry.
  assign line_addr = {base + 30'(line_num[12:6]), line_num[5:0], 6'b0};

  // ==========================================================================
  // Restore read order
  // ==========================================================================
  localparam int Q_REC    = seq_rec(SB_ENTRIES);
  localparam int Q_STATE  = seq_state(SB_ENTRIES);
  localparam int Q_BITMAP = seq_bitmap(SB_ENTRIES);
  localparam int Q_SLOT   = seq_slot(SB_ENTRIES);
  localparam int Q_WS     = seq_ws(SB_ENTRIES);
  localparam int Q_TOTAL  = seq_total(SB_ENTRIES);

  logic          seq_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      seq_count  <= '0;
    end else if (seq_begin) begin
      seq_active <= 1'b1;
      seq_count  <= '0;
    end else if (seq_take) begin
      seq_count <= seq_count + 1'b1;
      if (seq_count == 13'(Q_TOTAL - 1)) begin
        seq_active <= 1'b0;
      end
    end
  end

  assign seq_valid = seq_active;

  always_comb begin
    if (seq_count < 13'(Q_REC)) begin
      seq_line = 13'(line_rf(SB_ENTRIES)) + seq_count;
    end else if (seq_count < 13'(Q_STATE)) begin
      seq_line = 13'(line_rec(SB_ENTRIES) - Q_REC) + seq_count;
    end else if (seq_count < 13'(Q_BITMAP)) begin
      seq_line = 13'(line_state(SB_ENTRIES) - Q_STATE) + seq_count;
    end else if (seq_count < 13'(Q_SLOT)) begin
      seq_line = 13'(line_bitmap(SB_ENTRIES));
    end else if (seq_count < 13'(Q_WS)) begin
      seq_line = 13'(line_slot(SB_ENTRIES) - Q_SLOT) + seq_count;
    end else begin
      seq_line = 13'(line_ws(SB_ENTRIES) - Q_WS) + seq_count;
    end
  end

  // ==========================================================================
  // Replay credits
  // ==========================================================================
  logic              credit_q;
  logic [CRED_W-1:0] credits;
  logic              credit_ok;
  logic              issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= lsu_rpl_credit;
    end
  end

  assign credit_ok = (credits != '0) | credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CRED_W'(LSU_RPL_CREDITS);
    end else begin
      credits <= credits + CRED_W'(credit_q) - CRED_W'(issue);
    end
  end

  // ==========================================================================
  // Outstanding-entry scan
  // ==========================================================================
  // Level one keeps a flag for every 64-entry group and a one-hot pick of the
  // lowest flagged group. Level two holds two group copies. The older copy
  // issues its lowest entry every cycle. Once it is empty the younger copy
  // issues and the empty one loads the picked group, so the group choice and
  // the copy never share a cycle and the scan still issues one entry a cycle.
  logic [GROUPS-1:0]  group_pending;
  logic [GROUPS-1:0]  pick;
  logic [GROUPS-1:0]  pick_rest;
  logic [GROUPS-1:0]  pick_next;
  logic [GROUPS-1:0]  snap_pending;
  logic [GROUPS-1:0]  snap_pick;
  logic [GROUP_W-1:0] pick_group;
  logic [63:0]        pick_bits;
  logic               snapping;
  logic               scanning;
  logic               older;
  logic               older_empty;
  logic               source;
  logic               refill;
  logic [63:0]        copy_bits [2];
  logic [GROUP_W-1:0] copy_group [2];
  logic [1:0]         copy_empty;
  logic [1:0]         copy_load;
  logic [1:0]         copy_clear;
  logic [63:0]        copy_lowest [2];
  logic [5:0]         copy_index [2];

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] flags);
    return flags & (~flags + GROUPS'(1));
  endfunction

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      snap_pending[g] = |outstanding[64*g +: 64];
    end
  end

  assign snap_pick = lowest_group(snap_pending);
  assign pick_rest = group_pending & ~pick;
  assign pick_next = lowest_group(pick_rest);

  always_comb begin
    pick_group = '0;
    pick_bits  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | (GROUP_W'(g) & {GROUP_W{pick[g]}});
      pick_bits  = pick_bits | (outstanding[64*g +: 64] & {64{pick[g]}});
    end
  end

  // Level two
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      copy_empty[s]  = (copy_bits[s] == '0);
      copy_lowest[s] = copy_bits[s] & (~copy_bits[s] + 64'd1);
      copy_index[s]  = '0;
      for (int b = 0; b < 64; b++) begin
        if (copy_lowest[s][b]) begin
          copy_index[s] = 6'(b);
        end
      end
    end
  end

  assign older_empty = older ? copy_empty[1] : copy_empty[0];
  assign source      = older_empty ? ~older : older;
  assign refill      = scanning & older_empty;
  assign issue       = scanning & ~(&copy_empty) & credit_ok;

  // Clearing the lowest bit of an empty copy changes nothing, so each
  // copy's clear needs only the other copy's empty flag and not the source.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      copy_load[s]  = scanning & (older == 1'(s)) & copy_empty[s];
      copy_clear[s] = scanning & credit_ok & ((older == 1'(s)) | copy_empty[1-s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapping      <= 1'b0;
      scanning      <= 1'b0;
      group_pending <= '0;
      pick          <= '0;
    end else if (replay_begin) begin
      snapping <= 1'b1;
      scanning <= 1'b0;
    end else if (snapping) begin
      snapping      <= 1'b0;
      scanning      <= 1'b1;
      group_pending <= snap_pending;
      pick          <= snap_pick;
    end else if (scanning) begin
      if (refill) begin
        group_pending <= pick_rest;
        pick          <= pick_next;
      end
      if ((&copy_empty) && group_pending == '0) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || snapping) begin
      older <= 1'b0;
    end else if (refill) begin
      older <= ~older;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (snapping) begin
        copy_bits[s] <= '0;
      end else if (copy_load[s]) begin
        copy_bits[s]  <= pick_bits;
        copy_group[s] <= pick_group;
      end else if (copy_clear[s]) begin
        copy_bits[s] <= copy_bits[s] & ~copy_lowest[s];
      end
    end
  end

  assign rpl_rd_valid = issue;
  assign rpl_rd_entry = source ? IDX_W'({copy_group[1], copy_index[1]}) : IDX_W'({copy_group[0], copy_index[0]});

  // ==========================================================================
  // Replay port
  // ==========================================================================
  // The record reaches the scoreboard's read register four cycles after
  // the issue, and the port register one cycle after that.
  logic [3:0]       pipe_valid;
  logic [IDX_W-1:0] pipe_entry [4];
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid    <= '0;
      lsu_rpl_valid <= 1'b0;
    end else begin
      pipe_valid    <= {pipe_valid[2:0], issue};
      lsu_rpl_valid <= pipe_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    pipe_entry[0] <= rpl_rd_entry;
    pipe_entry[1] <= pipe_entry[0];
    pipe_entry[2] <= pipe_entry[1];
    pipe_entry[3] <= pipe_entry[2];
    lsu_rpl_index <= pipe_entry[3];
  end

  pre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (rst | pipe_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lsu_rpl_data <= pipe_entry[3][0] ? rec_rd_data[511:256] : rec_rd_data[255:0];
  end

  logic             replay_armed;

  always_ff @(posedge clk) begin
    if (rst || replay_done) begin
      replay_armed <= 1'b0;
    end else if (replay_begin) begin
      replay_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_done <= 1'b0;
    end else begin
      replay_done <= ~replay_begin & ~snapping & ~scanning & ~replay_done &
                     (pipe_valid == '0) & ~lsu_rpl_valid & replay_armed;
    end
  end

endmodule
