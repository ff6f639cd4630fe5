# ----------------------------------------------------------------------------
# sukkur_pre_common.sdc : Sukkur-PRE clocks, ports and crossings, every mode
# ----------------------------------------------------------------------------
# Sourced by the mode files, which set sdc_mode, period() and budget().
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_cu -period $period(clk_cu) [get_ports clk_cu]
create_clock -name clk_fe -period $period(clk_fe) [get_ports clk_fe]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# Clock-pin slew: the sign-off limit of 60 ps at the typical corner, with a
# third more, since the SDC's limit holds at the slow corner too.
set_max_transition 80.0 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en selects the scan path of every flop and opens every clock gate, so
# each mode holds it at one value: 0 in func, 1 in shift. The layout flow
# leaves it free, so that repair buffers its net, which buffer_ports and
# repair_design skip under case analysis (run 08 left 14,741 pins on one
# unbuffered net), and mends hold on the shift paths as well. scan_en gets
# no budget there or in func, so its own pins are not timed.
#
# In shift the 1 is set on the flops' SE pins, not on the port. A 1 at a
# clock gate's SE makes the kit's conditional CLK to GCLK fall arc true, and
# OpenSTA then disables the unconditional arc that carries the rising edge,
# so every gated flop would lose its clock. The gates' SE pins are timed
# from the port's scan budget instead. A netlist before the scan swap has
# no SE pin on its flops and gets no case analysis.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    if {[llength $scan_enables]} {
        set_case_analysis 1 $scan_enables
    }
} elseif {$sdc_mode ne "flow"} {
    error "sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# 5% OCV on every cell and net
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so their delays carry 10% at every
# corner in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# clk_cu interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set cu_edge [at_mean_arrival clk_cu]

# Register-file port, north
set rf_inputs  [get_ports {rf_rd_data}]
set rf_outputs [get_ports {rf_rd_en rf_rd_addr rf_wr_en rf_wr_addr rf_wr_data}]
set_input_delay  {*}$cu_edge -max $budget(rf) $rf_inputs
set_input_delay  {*}$cu_edge -min 0.0         $rf_inputs
set_output_delay {*}$cu_edge -max $budget(rf) $rf_outputs
set_output_delay {*}$cu_edge -min 0.0         $rf_outputs

# Issue-stage port, north east
set iss_inputs  [get_ports {iss_stop_ack iss_issue_valid iss_issue_slot iss_issue_inst
                            iss_cmpl_valid iss_cmpl_slot iss_cmpl_idle iss_ws_rd_data}]
set iss_outputs [get_ports {iss_ready iss_stop_req iss_inst_wr_valid iss_inst_wr_slot
                            iss_inst_wr_data iss_ws_rd_en iss_ws_wr_en iss_ws_addr
                            iss_ws_wr_data}]
set_input_delay  {*}$cu_edge -max $budget(iss) $iss_inputs
set_input_delay  {*}$cu_edge -min 0.0          $iss_inputs
set_output_delay {*}$cu_edge -max $budget(iss) $iss_outputs
set_output_delay {*}$cu_edge -min 0.0          $iss_outputs

# Load-store port, south
set lsu_inputs  [get_ports {lsu_rec_valid lsu_rec_index lsu_rec_data lsu_ret_valid
                            lsu_ret_tag lsu_idle lsu_rpl_credit}]
set lsu_outputs [get_ports {lsu_ready lsu_ret_discard lsu_rpl_valid lsu_rpl_index
                            lsu_rpl_data}]
set_input_delay  {*}$cu_edge -max $budget(lsu) $lsu_inputs
set_input_delay  {*}$cu_edge -min 0.0          $lsu_inputs
set_output_delay {*}$cu_edge -max $budget(lsu) $lsu_outputs
set_output_delay {*}$cu_edge -min 0.0          $lsu_outputs

# L1 port, south
set mem_inputs  [get_ports {mem_req_credit mem_rsp_valid mem_rsp_write mem_rsp_tag
                            mem_rsp_data}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr mem_req_tag
                            mem_req_data}]
set_input_delay  {*}$cu_edge -max $budget(mem) $mem_inputs
set_input_delay  {*}$cu_edge -min 0.0          $mem_inputs
set_output_delay {*}$cu_edge -max $budget(mem) $mem_outputs
set_output_delay {*}$cu_edge -min 0.0          $mem_outputs

# Scan chains 1 and up hold clk_cu flops
set scan_cu_inputs  {}
set scan_cu_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {$name eq "scan_in\[0\]" || $name eq "scan_out\[0\]"} {
        continue
    }
    if {[string match scan_in* $name]} {
        lappend scan_cu_inputs $port
    } else {
        lappend scan_cu_outputs $port
    }
}
set_input_delay  {*}$cu_edge -max $budget(scan) $scan_cu_inputs
set_input_delay  {*}$cu_edge -min 0.0           $scan_cu_inputs
set_output_delay {*}$cu_edge -max $budget(scan) $scan_cu_outputs
set_output_delay {*}$cu_edge -min 0.0           $scan_cu_outputs

# Scan enable, shift only: it reaches the clk_cu clock gates' SE pins
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$cu_edge -max $budget(scan) [get_ports scan_en]
    set_input_delay {*}$cu_edge -min 0.0           [get_ports scan_en]
}

# Reset pin. rst_cu_n is asynchronous at the pin and reaches only the first
# stages of its synchronisers, one in each domain. The input delay gives its
# paths a clock, and the bound below replaces the budget.
set_input_delay {*}$cu_edge 0.0 [get_ports rst_cu_n]

# ----------------------------------------------------------------------------
# clk_fe interfaces
# ----------------------------------------------------------------------------
set fe_edge [at_mean_arrival clk_fe]

# Packet port, west. pkt_evt_ready is used in the cycle it arrives, within
# the same budget.
set pkt_inputs  [get_ports {pkt_in_valid pkt_in_data pkt_evt_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_evt_valid pkt_evt_data}]
set_input_delay  {*}$fe_edge -max $budget(pkt) $pkt_inputs
set_input_delay  {*}$fe_edge -min 0.0          $pkt_inputs
set_output_delay {*}$fe_edge -max $budget(pkt) $pkt_outputs
set_output_delay {*}$fe_edge -min 0.0          $pkt_outputs

# Scan chain 0 holds the clk_fe flops
set scan_fe_inputs  [get_ports {scan_in[0]}]
set scan_fe_outputs [get_ports {scan_out[0]}]
set_input_delay  {*}$fe_edge -max $budget(scan) $scan_fe_inputs
set_input_delay  {*}$fe_edge -min 0.0           $scan_fe_inputs
set_output_delay {*}$fe_edge -max $budget(scan) $scan_fe_outputs
set_output_delay {*}$fe_edge -min 0.0           $scan_fe_outputs

# Reset pin, as rst_cu_n
set_input_delay {*}$fe_edge 0.0 [get_ports rst_fe_n]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# Every crossing between clk_cu and clk_fe ends in the first stage of a
# two-flop synchroniser, or is a FIFO word that such a synchroniser
# qualifies. Each is bounded from the launching clock pin to a little under
# the shorter period, so that the bits of a Gray pointer arrive within one
# cycle of each other and a FIFO word is never later than the pointer that
# releases it. None has a hold check, because the two sides have no phase
# relation and the synchroniser takes any arrival. Flat synthesis merges the
# equal alive-flag synchronisers of the two FIFOs, so the first stages are
# found by pattern and not one FIFO at a time.
set crossing_bound 900.0
set first_stages   [get_pins {*sync.stage1*/D}]
set cmd_words      [get_cells {u_packet.u_cmd_fifo.mem*}]
set evt_words      [get_cells {u_packet.u_evt_fifo.mem*}]

# Reset pins into their synchronisers, asynchronous by the specification
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_cu_n rst_fe_n}] -to $first_stages
# Reset pins: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_cu_n rst_fe_n}]

# clk_fe to clk_cu: command write pointer (Gray), event read pointer (Gray),
# both FIFOs' clk_fe alive flags
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fe] -to $first_stages
# clk_fe to clk_cu synchronisers: no hold relation
set_false_path -hold -from [get_clocks clk_fe] -to $first_stages

# clk_cu to clk_fe: event write pointer (Gray), command read pointer (Gray),
# both FIFOs' clk_cu alive flags
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cu] -to $first_stages
# clk_cu to clk_fe synchronisers: no hold relation
set_false_path -hold -from [get_clocks clk_cu] -to $first_stages

# Command FIFO words, written in clk_fe and read in clk_cu after the write
# pointer has passed its synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from $cmd_words -to [get_clocks clk_cu]
# Command FIFO words: stable while the read side can select them
set_false_path -hold -from $cmd_words -to [get_clocks clk_cu]

# Event FIFO words, written in clk_cu and read in clk_fe after the write
# pointer has passed its synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from $evt_words -to [get_clocks clk_fe]
# Event FIFO words: stable while the read side can select them
set_false_path -hold -from $evt_words -to [get_clocks clk_fe]
