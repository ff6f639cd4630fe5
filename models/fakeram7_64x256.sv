// ----------------------------------------------------------------------------
// fakeram7_64x256.sv : simulation model of the fakeram7_64x256 macro
// ----------------------------------------------------------------------------
// A write replaces the word, a read returns the word held before the edge,
// and rd_out holds its value while ce_in is low.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic          we_in,
  input  logic [255:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [255:0] mem [0:64-1];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
