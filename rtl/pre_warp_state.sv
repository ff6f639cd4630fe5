// ----------------------------------------------------------------------------
// pre_warp_state.sv : warp-state capture bank and restore writer
// ----------------------------------------------------------------------------
module pre_warp_state (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Issue-stage port
  output logic          iss_ws_rd_en,
  output logic          iss_ws_wr_en,
  output logic [6:0]    iss_ws_addr,
  input  logic [63:0]   iss_ws_rd_data,
  output logic [63:0]   iss_ws_wr_data,

  // Save
  input  logic          capture_start,
  output logic          ws_line_valid,
  output logic [3:0]    ws_line_index,
  output logic [511:0]  ws_line_data,
  input  logic          ws_line_take,

  // Restore
  input  logic          ws_wr_valid,
  input  logic [6:0]    ws_wr_addr,
  input  logic [63:0]   ws_wr_data
);

  // --------------------------------------------------------------------------
  // Capture over iss_ws
  // --------------------------------------------------------------------------
  // A word read at the port in cycle t is at the port in t+2 and in the port
  // register in t+3, so the read enable and address are delayed by three
  // cycles to steer it into the bank.
  logic          capturing;
  logic [6:0]    capture_addr;
  logic [2:0]    capture_pipe;
  logic [6:0]    capture_addr_d1;
  logic [6:0]    capture_addr_d2;
  logic [6:0]    capture_addr_d3;
  logic          captured;
  logic [63:0]   rd_data_q;
  logic          rd_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing    <= 1'b0;
      capture_addr <= '0;
    end else if (capture_start) begin
      capturing    <= 1'b1;
      capture_addr <= '0;
    end else if (capturing) begin
      capture_addr <= capture_addr + 1'b1;
      if (capture_addr == 7'd127) begin
        capturing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_ws_rd_en <= 1'b0;
      iss_ws_wr_en <= 1'b0;
      capture_pipe <= '0;
    end else begin
      iss_ws_rd_en <= capturing;
      iss_ws_wr_en <= ws_wr_valid;
      capture_pipe <= {capture_pipe[1:0], iss_ws_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    iss_ws_addr     <= ws_wr_valid ? ws_wr_addr : capture_addr;
    iss_ws_wr_data  <= ws_wr_data;
    capture_addr_d1 <= iss_ws_addr;
    capture_addr_d2 <= capture_addr_d1;
    capture_addr_d3 <= capture_addr_d2;
  end

  pre_clock_gate u_rd_data_gate (
    .clk       (clk),
    .enable    (rst | capture_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data_q <= iss_ws_rd_data;
  end

  // --------------------------------------------------------------------------
  // Background reader, eight words a line
  // --------------------------------------------------------------------------
  logic          reading;
  logic [6:0]    read_addr;
  logic [2:0]    read_count;
  logic          read_issue;
  logic [1:0]    read_pipe;
  logic [2:0]    word_d1;
  logic [2:0]    word_d2;
  logic [3:0]    words_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else begin
      captured <= capture_pipe[2] && capture_addr_d3 == 7'd127;
    end
  end

  assign read_issue = reading && (read_count != 3'd0 ||
                                  (!ws_line_valid && words_in == 4'd0));

  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      reading    <= 1'b0;
      read_addr  <= '0;
      read_count <= '0;
    end else if (captured) begin
      reading <= 1'b1;
    end else if (read_issue) begin
      read_addr  <= read_addr + 1'b1;
      read_count <= read_count + 1'b1;
      if (read_addr == 7'd127) begin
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
    word_d1 <= read_addr[2:0];
    word_d2 <= word_d1;
  end

  // --------------------------------------------------------------------------
  // Warp-state bank
  // --------------------------------------------------------------------------
  logic          bank_ce;
  logic          bank_we;
  logic [6:0]    bank_addr;
  logic [63:0]   bank_wdata;
  logic [63:0]   bank_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= capture_pipe[2] | read_issue;
      bank_we <= capture_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    bank_addr  <= capture_pipe[2] ? capture_addr_d3 : read_addr;
    bank_wdata <= rd_data_q;
  end

  pre_sram_128x64 u_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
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
    for (int w = 0; w < 8; w++) begin
      if (read_pipe[1] && word_d2 == 3'(w)) begin
        ws_line_data[64*w +: 64] <= bank_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture_start) begin
      words_in      <= '0;
      ws_line_valid <= 1'b0;
      ws_line_index <= '0;
    end else begin
      if (ws_line_take) begin
        ws_line_valid <= 1'b0;
        ws_line_index <= ws_line_index + 1'b1;
      end
      if (read_pipe[1]) begin
        if (words_in == 4'd7) begin
          words_in      <= '0;
          ws_line_valid <= 1'b1;
        end else begin
          words_in <= words_in + 1'b1;
        end
      end
    end
  end

endmodule
