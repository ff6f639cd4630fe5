# ----------------------------------------------------------------------------
# sukkur_pre.limits.toml : Sukkur-PRE sign-off limits
# ----------------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 100000          # twice the planned 50,000, a ceiling for trial synthesis

[limits]
ir_drop_pct = 2.5       # static drop on VDD and on VSS

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 3 mW for each SRAM macro at full activity
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64  = 3.0
fakeram7_256x32 = 3.0
fakeram7_128x64 = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk_cu"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_fe"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets, mode func
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["rf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["iss_*", "lsu_*", "mem_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["pkt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# ----------------------------------------------------------------------------
# Port budgets, mode shift
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every mode
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_save_cycles"      # FIGURE save_cycles of the workload run
max    = 4600

[[goal]]
figure = "bench_replay_rate_pct"  # replay of the captured loads, one a cycle
min    = 100

# Outline frozen with the RTL (commit 4580876): die 494.370 x 125.280 um,
# sized at the 47% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 61934.7
