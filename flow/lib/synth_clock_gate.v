// ----------------------------------------------------------------------------
// synth_clock_gate.v : pre_clock_gate mapped to the kit's ICG cell
// ----------------------------------------------------------------------------
module pre_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
