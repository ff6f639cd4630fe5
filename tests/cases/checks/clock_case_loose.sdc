# ----------------------------------------------------------------------------
# clock_case_loose.sdc : clock_case.def with a 600 ps clock-path slew limit
# ----------------------------------------------------------------------------
create_clock -name clk_cu -period 937.5 [get_ports clk_cu]
set_max_transition -clock_path 600 [get_clocks clk_cu]
