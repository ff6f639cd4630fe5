// ----------------------------------------------------------------------------
// pre_async_fifo.sv : Gray-coded asynchronous FIFO with paired resets
// ----------------------------------------------------------------------------
// Each half stops at once when its reset input rises and clears its
// pointers four cycles later. A half is alive outside that window, and it
// moves data only after it has seen the other half go down since its own
// reset began and come up again, so the two halves always restart from
// zero pointers together.
module pre_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_active,
  output logic             wr_full,
  output logic [$clog2(DEPTH):0] wr_used,

  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             rd_pop,
  output logic             rd_active,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] bin2gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      b[i] = b[i + 1] ^ g[i];
    end
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------
  logic [3:0]    wr_hold;
  logic          wr_stop;
  logic          wr_stop_d;
  logic          wr_alive;
  logic          wr_seen_down;
  logic          wr_peer_alive;
  logic [AW:0]   wr_bin;
  logic [AW:0]   wr_gray;
  logic [AW:0]   wr_rd_gray;
  logic [AW:0]   wr_rd_bin;
  logic          wr_do;
  logic [WIDTH-1:0] mem [DEPTH];

  logic          rd_alive;
  logic [AW:0]   rd_gray;

  assign wr_stop = wr_reset | (|wr_hold);

  always_ff @(posedge wr_clk) begin
    wr_hold   <= {wr_hold[2:0], wr_reset};
    wr_stop_d <= wr_stop;
    wr_alive  <= ~wr_stop;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_stop && !wr_stop_d) begin
      wr_seen_down <= 1'b0;
    end else if (!wr_peer_alive) begin
      wr_seen_down <= 1'b1;
    end
  end

  pre_sync #(.WIDTH(1)) u_wr_alive_sync (
    .clk (wr_clk),
    .d   (rd_alive),
    .q   (wr_peer_alive)
  );

  pre_sync #(.WIDTH(AW + 1)) u_wr_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_rd_gray)
  );

  assign wr_rd_bin = gray2bin(wr_rd_gray);
  assign wr_used   = wr_bin - wr_rd_bin;
  assign wr_full   = wr_used[AW];
  assign wr_active = wr_alive & wr_seen_down & wr_peer_alive;
  assign wr_do     = wr_push & wr_active & ~wr_full & ~wr_stop;

  always_ff @(posedge wr_clk) begin
    if (wr_hold[3]) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_do) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= bin2gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_do) begin
      mem[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read half
  // --------------------------------------------------------------------------
  logic [3:0]    rd_hold;
  logic          rd_stop;
  logic          rd_stop_d;
  logic          rd_seen_down;
  logic          rd_peer_alive;
  logic [AW:0]   rd_bin;
  logic [AW:0]   rd_wr_gray;
  logic          rd_do;

  assign rd_stop = rd_reset | (|rd_hold);

  always_ff @(posedge rd_clk) begin
    rd_hold   <= {rd_hold[2:0], rd_reset};
    rd_stop_d <= rd_stop;
    rd_alive  <= ~rd_stop;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_stop && !rd_stop_d) begin
      rd_seen_down <= 1'b0;
    end else if (!rd_peer_alive) begin
      rd_seen_down <= 1'b1;
    end
  end

  pre_sync #(.WIDTH(1)) u_rd_alive_sync (
    .clk (rd_clk),
    .d   (wr_alive),
    .q   (rd_peer_alive)
  );

  pre_sync #(.WIDTH(AW + 1)) u_rd_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_wr_gray)
  );

  assign rd_active = rd_alive & rd_seen_down & rd_peer_alive;
  assign rd_valid  = rd_active & ~rd_stop & (rd_gray != rd_wr_gray);
  assign rd_data   = mem[rd_bin[AW-1:0]];
  assign rd_do     = rd_pop & rd_valid;

  always_ff @(posedge rd_clk) begin
    if (rd_hold[3]) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_do) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= bin2gray(rd_bin + 1'b1);
    end
  end

endmodule
