// ----------------------------------------------------------------------------
// pre_scoreboard.sv : outstanding-load scoreboard and freeze gate
// ----------------------------------------------------------------------------
module pre_scoreboard #(
  parameter int SB_ENTRIES = 512,
  parameter int IDX_W      = $clog2(SB_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [SB_ENTRIES/64-1:0] rst_slice,
  input  logic                   scan_en,

  // Load-store port
  input  logic                   lsu_rec_valid,
  input  logic [IDX_W-1:0]       lsu_rec_index,
  input  logic [255:0]           lsu_rec_data,
  input  logic [3:0]             lsu_ret_valid,
  input  logic [4*IDX_W-1:0]     lsu_ret_tag,
  input  logic                   discard,
  input  logic                   stop_ack_q,
  output logic                   rec_late,

  // Reads for the save and the replay
  input  logic                   line_rd_valid,
  input  logic [IDX_W-2:0]       line_rd_index,
  input  logic                   state_rd_valid,
  input  logic [1:0]             state_rd_line,
  input  logic                   rpl_rd_valid,
  input  logic [IDX_W-1:0]       rpl_rd_entry,
  input  logic                   slot_rd_valid,
  input  logic [383:0]           slot_line_data,
  input  logic                   ws_rd_valid,
  input  logic [511:0]           ws_line_data,
  output logic [511:0]           rd_data,

  // Restore
  input  logic                   rs_rec_valid,
  input  logic [IDX_W-1:0]       rs_rec_entry,
  input  logic [255:0]           rs_rec_data,
  input  logic                   st_load_valid,
  input  logic [1:0]             st_load_line,
  input  logic [511:0]           st_load_data,

  output logic [SB_ENTRIES-1:0]  outstanding
);

  import pre_pkg::*;

  localparam int PAIRS       = SB_ENTRIES / 128;
  localparam int PAIR_W      = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int GROUPS      = (PAIRS + 1) / 2;
  localparam int GROUP_W     = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int EAST        = GROUPS - 1;
  localparam int ST_LINES    = state_lines(SB_ENTRIES);
  localparam int HIGH_W      = IDX_W - 6;
  localparam int HIGH_N      = 1 << HIGH_W;

  // An odd record-bank count (448 or 576 entries) has no pair for its last
  // bank and is not built.
  if (SB_ENTRIES % 128 != 0) begin : g_odd_banks
    pre_scoreboard_needs_even_record_banks u_unsupported ();
  end

  // The last record group carries the east line bus, so at least one other
  // group is needed (384 entries or more).
  if (GROUPS < 2) begin : g_one_group
    pre_scoreboard_needs_two_record_groups u_unsupported ();
  end

  // ==========================================================================
  // Stage 1, port registers
  // ==========================================================================
  logic               rec_valid_p;
  logic [IDX_W-1:0]   rec_index_p;
  logic [255:0]       rec_data_p;
  logic [3:0]         ret_valid_p;
  logic [4*IDX_W-1:0] ret_tag_p;
  logic               gate_p;
  logic               rec_ok_p;
  logic [3:0]         ret_ok_p;
  logic               stop_ack_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_p <= 1'b0;
      ret_valid_p <= '0;
      gate_p      <= 1'b0;
    end else begin
      rec_valid_p <= lsu_rec_valid;
      ret_valid_p <= lsu_ret_valid;
      gate_p      <= discard;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_ack_d <= 1'b0;
    end else begin
      stop_ack_d <= stop_ack_q;
    end
  end

  always_ff @(posedge clk) begin
    rec_index_p <= lsu_rec_index;
    rec_data_p  <= lsu_rec_data;
    ret_tag_p   <= lsu_ret_tag;
  end

  // A record in the first cycle of iss_stop_ack is still applied, and only
  // a later one is dropped as late. The freeze gate travels with the tags:
  // gate_p is lsu_ret_discard as it was at the port in the tag's own cycle,
  // applied here to the four valid bits so that it does not fan out to the
  // state flops.
  assign rec_late = rec_valid_p & stop_ack_q & stop_ack_d;
  assign rec_ok_p = rec_valid_p & ~rec_late;
  assign ret_ok_p = ret_valid_p & {4{~gate_p}};

  // ==========================================================================
  // Stage 2, decode to one-hot
  // ==========================================================================
  function automatic logic [SB_ENTRIES-1:0] decode(input logic [IDX_W-1:0] index, input logic valid);
    logic [7:0]        low;
    logic [7:0]        mid;
    logic [HIGH_N-1:0] high;
    logic [SB_ENTRIES-1:0] hot;
    low  = 8'd1 << index[2:0];
    mid  = 8'd1 << index[5:3];
    high = HIGH_N'(valid) << index[IDX_W-1:6];
    for (int e = 0; e < SB_ENTRIES; e++) begin
      hot[e] = low[e % 8] & mid[(e / 8) % 8] & high[e / 64];
    end
    return hot;
  endfunction

  logic [SB_ENTRIES-1:0] rec_hot_d;
  logic [SB_ENTRIES-1:0] tag_hot_d;
  logic                  any_p;
  logic                  any_d;
  logic                  decode_clk;
  logic [SB_ENTRIES-1:0] tag_hot;
  logic [SB_ENTRIES-1:0] rec_hot;

  assign any_p = rec_ok_p | (|ret_ok_p);

  always_comb begin
    tag_hot = '0;
    for (int k = 0; k < 4; k++) begin
      tag_hot = tag_hot | decode(ret_tag_p[IDX_W*k +: IDX_W], ret_ok_p[k]);
    end
  end

  pre_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (rst | any_p | any_d),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  assign rec_hot = decode(rec_index_p, rec_ok_p);

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      any_d <= 1'b0;
    end else begin
      any_d <= any_p;
    end
  end

  // Each 64-entry slice takes its own reset copy
  always_ff @(posedge decode_clk) begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      if (rst_slice[e / 64]) begin
        rec_hot_d[e] <= 1'b0;
        tag_hot_d[e] <= 1'b0;
      end else begin
        rec_hot_d[e] <= rec_hot[e];
        tag_hot_d[e] <= tag_hot[e];
      end
    end
  end

  // ==========================================================================
  // Stage 3, merge and apply
  // ==========================================================================
  logic [SB_ENTRIES-1:0]        valid;
  logic [SB_ENTRIES-1:0]        returned;
  logic [ST_LINES*LINE_W-1:0]   state_vector;
  logic [ST_LINES*LINE_W-1:0]   load_vector;
  logic [ST_LINES*LINE_W-1:0]   load_select;
  logic                         state_clk;

  assign state_vector = {{(ST_LINES * LINE_W - 2 * SB_ENTRIES){1'b0}}, returned, valid};

  always_comb begin
    for (int j = 0; j < ST_LINES; j++) begin
      load_vector[LINE_W*j +: LINE_W] = st_load_data;
      load_select[LINE_W*j +: LINE_W] = {LINE_W{st_load_valid && st_load_line == 2'(j)}};
    end
  end

  pre_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (rst | any_d | st_load_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // A record beats a tag of the same entry in the same stage, because that
  // tag can only belong to the entry's previous load.
  always_ff @(posedge state_clk) begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      if (rst_slice[e / 64]) begin
        valid[e]    <= 1'b0;
        returned[e] <= 1'b0;
      end else begin
        if (load_select[e]) begin
          valid[e] <= load_vector[e];
        end else if (rec_hot_d[e]) begin
          valid[e] <= 1'b1;
        end
        if (load_select[SB_ENTRIES + e]) begin
          returned[e] <= load_vector[SB_ENTRIES + e];
        end else if (rec_hot_d[e]) begin
          returned[e] <= 1'b0;
        end else if (tag_hot_d[e]) begin
          returned[e] <= 1'b1;
        end
      end
    end
  end

  assign outstanding = valid & ~returned;

  // ==========================================================================
  // Record banks
  // ==========================================================================
  // Entry e lives in pair e / 128, bank e[0], row e[6:1], so a save line
  // (entries 2k and 2k+1) is one row of one pair.
  logic               wr_valid;
  logic [IDX_W-1:0]   wr_entry;
  logic [255:0]       wr_data;

  assign wr_valid = rec_ok_p | rs_rec_valid;
  assign wr_entry = rs_rec_valid ? rs_rec_entry : rec_index_p;
  assign wr_data  = rs_rec_valid ? rs_rec_data : rec_data_p;

  logic [PAIR_W-1:0]  rd_pair;
  logic [5:0]         rd_row;
  logic [1:0]         rd_banks;

  always_comb begin
    if (rpl_rd_valid) begin
      rd_pair  = PAIR_W'(rpl_rd_entry >> 7);
      rd_row   = rpl_rd_entry[6:1];
      rd_banks = rpl_rd_entry[0] ? 2'b10 : 2'b01;
    end else begin
      rd_pair  = PAIR_W'(line_rd_index >> 6);
      rd_row   = line_rd_index[5:0];
      rd_banks = {2{line_rd_valid}};
    end
  end

  logic [511:0] pair_rdata [PAIRS];

  // Record channels
  // Bank b of pairs 2g and 2g+1 face each other across channel (g, b), so
  // that the two records of a save line lie in the two datapath slices and
  // no bank's write data crosses between them. The two banks of a channel
  // share their write-data flops, since one record is written in a cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_chan
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic          write_chan;
      logic          chan_clk;
      logic [255:0]  wdata;

      assign write_chan = wr_valid && (wr_entry >> 8) == IDX_W'(g) && wr_entry[0] == 1'(b);

      pre_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (rst_slice[4*g+b] | write_chan),
        .scan_en   (scan_en),
        .gated_clk (chan_clk)
      );

      always_ff @(posedge chan_clk) begin
        wdata <= wr_data;
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic          ce0;
    logic          ce1;
    logic          we0;
    logic          we1;
    logic [5:0]    addr0;
    logic [5:0]    addr1;
    logic          write_here;
    logic          read_here;

    assign write_here = wr_valid && (wr_entry >> 7) == IDX_W'(p);
    assign read_here  = (rpl_rd_valid || line_rd_valid) && rd_pair == PAIR_W'(p);

    always_ff @(posedge clk) begin
      if (rst_slice[2*p]) begin
        ce0 <= 1'b0;
        we0 <= 1'b0;
      end else begin
        ce0 <= (write_here & ~wr_entry[0]) | (read_here & rd_banks[0]);
        we0 <= write_here & ~wr_entry[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_slice[2*p+1]) begin
        ce1 <= 1'b0;
        we1 <= 1'b0;
      end else begin
        ce1 <= (write_here & wr_entry[0]) | (read_here & rd_banks[1]);
        we1 <= write_here & wr_entry[0];
      end
    end

    // The banks of a pair stand in different slices, so each has its own
    // copy of the address. keep stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      addr0 <= write_here ? wr_entry[6:1] : rd_row;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      addr1 <= write_here ? wr_entry[6:1] : rd_row;
    end

    pre_sram_64x256 u_bank0 (
      .clk   (clk),
      .ce    (ce0),
      .we    (we0),
      .addr  (addr0),
      .wdata (g_chan[p/2].g_bank[0].wdata),
      .rdata (pair_rdata[p][255:0])
    );

    pre_sram_64x256 u_bank1 (
      .clk   (clk),
      .ce    (ce1),
      .we    (we1),
      .addr  (addr1),
      .wdata (g_chan[p/2].g_bank[1].wdata),
      .rdata (pair_rdata[p][511:256])
    );
  end

  // ==========================================================================
  // Group registers and east line bus
  // ==========================================================================
  // Pairs 2g and 2g+1 form group g, and each group has its own line register
  // beside its banks, so that one 512-bit bus and not one per pair runs along
  // each half of the block. The last group's register is the east line bus.
  // It also carries the slot and warp-state lines, each of which takes the
  // place of a record read in the streamer's pipeline.
  logic [2:0]          rd_pipe;
  logic [2:0]          state_pipe;
  logic [2:0]          slot_pipe;
  logic [2:0]          ws_pipe;
  logic [PAIR_W-1:0]   pair_d1;
  logic [PAIR_W-1:0]   pair_d2;
  logic                east_extra_d1;
  logic [GROUP_W-1:0]  group_d1;
  logic [GROUP_W-1:0]  group_d2;
  logic [GROUP_W-1:0]  group_d3;
  logic [1:0]          state_line_d1;
  logic [1:0]          state_line_d2;
  logic [1:0]          state_line_d3;
  logic                east_extra_d2;
  logic [511:0]        slot_line_wide;
  logic [511:0]        group_rd_q [EAST];
  logic [511:0]        east_line_q;
  logic [511:0]        group_line [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pipe    <= '0;
      state_pipe <= '0;
      slot_pipe  <= '0;
      ws_pipe    <= '0;
    end else begin
      rd_pipe    <= {rd_pipe[1:0], rpl_rd_valid | line_rd_valid};
      state_pipe <= {state_pipe[1:0], state_rd_valid};
      slot_pipe  <= {slot_pipe[1:0], slot_rd_valid};
      ws_pipe    <= {ws_pipe[1:0], ws_rd_valid};
    end
  end

  assign east_extra_d1 = slot_pipe[0] | ws_pipe[0];
  assign group_d1      = east_extra_d1 ? GROUP_W'(EAST) : GROUP_W'(pair_d1 >> 1);
  assign east_extra_d2 = slot_pipe[1] | ws_pipe[1];
  assign group_d2      = east_extra_d2 ? GROUP_W'(EAST) : GROUP_W'(pair_d2 >> 1);

  always_ff @(posedge clk) begin
    pair_d1       <= rd_pair;
    pair_d2       <= pair_d1;
    group_d3      <= group_d2;
    state_line_d1 <= state_rd_line;
    state_line_d2 <= state_line_d1;
    state_line_d3 <= state_line_d2;
  end

  always_comb begin
    slot_line_wide = '0;
    for (int f = 0; f < 4; f++) begin
      slot_line_wide[128*f +: 96] = slot_line_data[96*f +: 96];
    end
  end

  // The load and the line selects of each group are decoded a stage early
  // into registers beside the group, one copy per 128-bit quarter, so that
  // only a wire and one AND-OR level lie between them and the line register.
  // keep stops synthesis from merging the copies with pair_d2.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [511:0]  even_data;
    logic [511:0]  odd_data;
    logic          load_q;
    logic          group_clk;

    assign even_data = pair_rdata[2*g];

    if (2 * g + 1 < PAIRS) begin : g_two
      assign odd_data = pair_rdata[2*g+1];
    end else begin : g_one
      assign odd_data = pair_rdata[2*g];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        load_q <= 1'b0;
      end else begin
        load_q <= (rd_pipe[0] | east_extra_d1) & (group_d1 == GROUP_W'(g));
      end
    end

    pre_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (rst | load_q),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    if (g == EAST) begin : g_east
      logic [3:0] take_slot;
      logic [3:0] take_ws;
      logic [3:0] take_odd;
      logic [3:0] take_even;

      for (genvar q = 0; q < 4; q++) begin : g_quarter
        (* keep *)
        always_ff @(posedge clk) begin
          take_slot[q] <= slot_pipe[0];
          take_ws[q]   <= ~slot_pipe[0] & ws_pipe[0];
          take_odd[q]  <= ~east_extra_d1 & pair_d1[0];
          take_even[q] <= ~east_extra_d1 & ~pair_d1[0];
        end

        always_ff @(posedge group_clk) begin
          east_line_q[128*q +: 128] <= (slot_line_wide[128*q +: 128] & {128{take_slot[q]}}) |
                                       (ws_line_data[128*q +: 128] & {128{take_ws[q]}}) |
                                       (odd_data[128*q +: 128] & {128{take_odd[q]}}) |
                                       (even_data[128*q +: 128] & {128{take_even[q]}});
        end
      end

      assign group_line[g] = east_line_q;
    end else begin : g_west
      logic [3:0] take_odd;

      for (genvar q = 0; q < 4; q++) begin : g_quarter
        (* keep *)
        always_ff @(posedge clk) begin
          take_odd[q] <= pair_d1[0];
        end

        always_ff @(posedge group_clk) begin
          group_rd_q[g][128*q +: 128] <= take_odd[q] ? odd_data[128*q +: 128] : even_data[128*q +: 128];
        end
      end

      assign group_line[g] = group_rd_q[g];
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================
  logic               rd_clk;
  logic [511:0]       group_mux;
  logic [511:0]       state_mux;

  always_comb begin
    group_mux = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_mux = group_mux | (group_line[g] & {512{group_d3 == GROUP_W'(g)}});
    end
  end

  always_comb begin
    state_mux = '0;
    for (int j = 0; j < ST_LINES; j++) begin
      state_mux = state_mux | (state_vector[LINE_W*j +: LINE_W] & {512{state_line_d3 == 2'(j)}});
    end
  end

  pre_clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rst | rd_pipe[2] | state_pipe[2] | slot_pipe[2] | ws_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= state_pipe[2] ? state_mux : group_mux;
  end

endmodule
