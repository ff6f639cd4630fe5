# ----------------------------------------------------------------------------
# sukkur_pre_shift.sdc : Sukkur-PRE constraints, mode shift
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.
set sdc_mode shift

# Clock periods
set period(clk_cu) 10000.0
set period(clk_fe) 10000.0

# Port budgets: every port has 4 ns in shift
set budget(rf)   4000.0
set budget(iss)  4000.0
set budget(lsu)  4000.0
set budget(mem)  4000.0
set budget(pkt)  4000.0
set budget(scan) 4000.0

source [file join [file dirname [info script]] sukkur_pre_common.sdc]
