# ----------------------------------------------------------------------------
# clock_case_none.sdc : clock_case.def with no clock-path slew limit
# ----------------------------------------------------------------------------
create_clock -name clk_cu -period 937.5 [get_ports clk_cu]
