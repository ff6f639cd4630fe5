// ----------------------------------------------------------------------------
// pre_icap.sv : in-flight instruction slots and bitmap
// ----------------------------------------------------------------------------
module pre_icap (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Issue-stage port
  input  logic          iss_issue_valid,
  input  logic [7:0]    iss_issue_slot,
  input  logic [95:0]   iss_issue_inst,
  input  logic [1:0]    iss_cmpl_valid,
  input  logic [15:0]   iss_cmpl_slot,
  output logic          iss_inst_wr_valid,
  output logic [7:0]    iss_inst_wr_slot,
  output logic [95:0]   iss_inst_wr_data,

  // Control
  input  logic          cmpl_frozen,
  output logic          cmpl_late,
  input  logic          save_start,

  // Slot lines for the save
  output logic          slot_line_valid,
  output logic [5:0]    slot_line_index,
  output logic [383:0]  slot_line_data,
  input  logic          slot_line_take,
  output logic [255:0]  bitmap,

  // Restore
  input  logic          bitmap_load,
  input  logic [255:0]  bitmap_data,
  input  logic          slot_wr_valid,
  input  logic [7:0]    slot_wr_slot,
  input  logic [95:0]   slot_wr_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic          issue_valid_q;
  logic [7:0]    issue_slot_q;
  logic [95:0]   issue_inst_q;
  logic [1:0]    cmpl_valid_q;
  logic [15:0]   cmpl_slot_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      cmpl_valid_q  <= '0;
    end else begin
      issue_valid_q <= iss_issue_valid;
      cmpl_valid_q  <= iss_cmpl_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    issue_slot_q <= iss_issue_slot;
    issue_inst_q <= iss_issue_inst;
    cmpl_slot_q  <= iss_cmpl_slot;
  end

  // The bitmap decode loads issue_valid_q and issue_slot_q with some 500
  // inputs, so the slot-bank controls take their own copies. keep on both
  // the port registers and the copies stops synthesis from merging them.
  logic          bank_issue_q;
  logic [7:0]    bank_slot_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_issue_q <= 1'b0;
    end else begin
      bank_issue_q <= iss_issue_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bank_slot_q <= iss_issue_slot;
  end

  // --------------------------------------------------------------------------
  // In-flight bitmap
  // --------------------------------------------------------------------------
  logic [1:0]    cmpl_apply;
  logic          bitmap_enable;
  logic          bitmap_clk;

  assign cmpl_apply = cmpl_valid_q & {2{~cmpl_frozen}};
  assign cmpl_late  = (|cmpl_valid_q) & cmpl_frozen;

  assign bitmap_enable = rst | issue_valid_q | (|cmpl_apply) | bitmap_load;

  pre_clock_gate u_bitmap_gate (
    .clk       (clk),
    .enable    (bitmap_enable),
    .scan_en   (scan_en),
    .gated_clk (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (rst) begin
      bitmap <= '0;
    end else if (bitmap_load) begin
      bitmap <= bitmap_data;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (issue_valid_q && issue_slot_q == 8'(s)) begin
          bitmap[s] <= 1'b1;
        end else if ((cmpl_apply[0] && cmpl_slot_q[7:0] == 8'(s)) ||
                     (cmpl_apply[1] && cmpl_slot_q[15:8] == 8'(s))) begin
          bitmap[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Save reader, four slots a line
  // --------------------------------------------------------------------------
  logic          reading;
  logic [7:0]    read_slot;
  logic [1:0]    read_count;
  logic          read_issue;
  logic [1:0]    read_pipe;
  logic [1:0]    field_d1;
  logic [1:0]    field_d2;
  logic [2:0]    fields_in;

  assign read_issue = reading && !slot_line_valid && fields_in == 3'd0 && read_count == 2'd0
                      ? 1'b1
                      : reading && read_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_slot  <= '0;
      read_count <= '0;
    end else if (save_start) begin
      reading    <= 1'b1;
      read_slot  <= '0;
      read_count <= '0;
    end else if (read_issue) begin
      read_slot  <= read_slot + 1'b1;
      read_count <= read_count + 1'b1;
      if (read_slot == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    field_d1 <= read_slot[1:0];
    field_d2 <= field_d1;
  end

  // --------------------------------------------------------------------------
  // Slot banks
  // --------------------------------------------------------------------------
  logic          bank_ce;
  logic          bank_we;
  logic [7:0]    bank_addr;
  logic [95:0]   bank_wdata;
  logic [95:0]   bank_rdata;
  logic          wdata_enable;
  logic          wdata_clk;

  assign wdata_enable = rst | bank_issue_q | slot_wr_valid;

  pre_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_enable),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= bank_issue_q | slot_wr_valid | read_issue;
      bank_we <= bank_issue_q | slot_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_wr_valid) begin
      bank_addr <= slot_wr_slot;
    end else if (bank_issue_q) begin
      bank_addr <= bank_slot_q;
    end else begin
      bank_addr <= read_slot;
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (slot_wr_valid) begin
      bank_wdata <= slot_wr_data;
    end else begin
      bank_wdata <= issue_inst_q;
    end
  end

  pre_sram_256x64 u_slot_low (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata[63:0]),
    .rdata (bank_rdata[63:0])
  );

  pre_sram_256x32 u_slot_high (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata[95:64]),
    .rdata (bank_rdata[95:64])
  );

  // --------------------------------------------------------------------------
  // Assembly register
  // --------------------------------------------------------------------------
  logic          assembly_clk;

  pre_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (rst | read_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    for (int f = 0; f < 4; f++) begin
      if (read_pipe[1] && field_d2 == 2'(f)) begin
        slot_line_data[96*f +: 96] <= bank_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || save_start) begin
      fields_in       <= '0;
      slot_line_valid <= 1'b0;
      slot_line_index <= '0;
    end else begin
      if (slot_line_take) begin
        slot_line_valid <= 1'b0;
        slot_line_index <= slot_line_index + 1'b1;
      end
      if (read_pipe[1]) begin
        if (fields_in == 3'd3) begin
          fields_in       <= '0;
          slot_line_valid <= 1'b1;
        end else begin
          fields_in <= fields_in + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restore write-back
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_inst_wr_valid <= 1'b0;
    end else begin
      iss_inst_wr_valid <= slot_wr_valid & bitmap[slot_wr_slot];
    end
  end

  always_ff @(posedge clk) begin
    iss_inst_wr_slot <= slot_wr_slot;
    iss_inst_wr_data <= slot_wr_data;
  end

endmodule
