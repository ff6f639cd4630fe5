// ----------------------------------------------------------------------------
// pre_reset_sync.sv : reset synchroniser with delayed copies
// ----------------------------------------------------------------------------
// rst_early follows the pin after the two synchroniser stages. rst_late is
// the same pulse HOLD cycles later, and rst_late_pre runs one cycle ahead of
// rst_late so that a registered ready can rise in the first cycle after it.
module pre_reset_sync #(
  parameter int HOLD   = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic              rst_early,
  output logic              rst_late_pre,
  output logic [COPIES-1:0] rst_late
);

  logic            rst_n_sync;
  logic [HOLD-2:0] delay;

  pre_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  assign rst_early = ~rst_n_sync;

  if (HOLD > 2) begin : g_long
    always_ff @(posedge clk) begin
      delay <= {delay[HOLD-3:0], rst_early};
    end
  end else begin : g_short
    always_ff @(posedge clk) begin
      delay <= rst_early;
    end
  end

  assign rst_late_pre = delay[HOLD-2];

  // Last stage copies
  // Each copy drives the reset of one unit or one part of a unit, so that no
  // single flop fans out across the block. keep stops synthesis from merging
  // the copies back into one register.
  if (COPIES > 1) begin : g_copies
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        rst_late[c] <= rst_late_pre;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      rst_late <= rst_late_pre;
    end
  end

endmodule
