# ----------------------------------------------------------------------------
# sukkur_pre_flow.sdc : Sukkur-PRE constraints for layout repair
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.
set sdc_mode flow

# Clock periods
set period(clk_cu)  937.5
set period(clk_fe) 1250.0

# Port budgets: external share of the period, from the mean clock arrival
set budget(rf)   375.0
set budget(iss)  420.0
set budget(lsu)  420.0
set budget(mem)  420.0
set budget(pkt)  690.0
set budget(scan) 420.0

source [file join [file dirname [info script]] sukkur_pre_common.sdc]

# Repair aims 50 ps under Liberty's 320 ps slew limit, since routed wires
# come out slower than their estimates: run 19 had 48 pins over 320 ps at
# SS after routing, up to 361 ps.
set_max_transition 270.0 [current_design]
