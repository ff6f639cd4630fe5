// ----------------------------------------------------------------------------
// fakeram7_256x32.sv : simulation model of the fakeram7_256x32 macro
// ----------------------------------------------------------------------------
// A write replaces the word, a read returns the word held before the edge,
// and rd_out holds its value while ce_in is low.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic          we_in,
  input  logic [31:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [31:0] mem [0:256-1];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
