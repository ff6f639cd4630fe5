// ----------------------------------------------------------------------------
// pre_reset_sync.sv : reset synchroniser with delayed copies
// ----------------------------------------------------------------------------
// rst_early follows the pin after the two synchroniser stages. rst_late is
// the same pulse HOLD cycles later, and rst_late_pre runs one cycle ahead of
// rst_late so that a registered ready can rise in the first cycle after it.
module pre_reset_sync #(
  parameter int HOLD = 1
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_early,
  output logic rst_late_pre,
  output logic rst_late
);

  logic            rst_n_sync;
  logic [HOLD-1:0] delay;

  pre_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  assign rst_early = ~rst_n_sync;

  always_ff @(posedge clk) begin
    delay <= {delay[HOLD-2:0], rst_early};
  end

  assign rst_late_pre = delay[HOLD-2];
  assign rst_late     = delay[HOLD-1];

endmodule
