// ----------------------------------------------------------------------------
// pre_clock_gate.sv : latch-based clock gate with scan enable
// ----------------------------------------------------------------------------
// Written as the ICGx1 cell's function (enable latch open while the clock is
// low, then an AND) so that it simulates in every tool. Synthesis replaces
// this module with the kit's integrated clock-gate cell.
module pre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
