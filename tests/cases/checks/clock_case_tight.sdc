# ----------------------------------------------------------------------------
# clock_case_tight.sdc : clock_case.def with a 20 ps clock-path slew limit
# ----------------------------------------------------------------------------
create_clock -name clk_cu -period 937.5 [get_ports clk_cu]
set_max_transition -clock_path 20 [get_clocks clk_cu]
