// ----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the fakeram_256x64 macro
// ----------------------------------------------------------------------------
// A write replaces the word, a read returns the word held before the edge,
// and rd_out holds its value while ce_in is low.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic          we_in,
  input  logic [63:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] mem [0:256-1];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
