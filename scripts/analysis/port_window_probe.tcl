# ----------------------------------------------------------------------------
# port_window_probe.tcl : the ECO's port-window step on a global route
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir OUT=folder [MARGIN=ps]
#         openroad -exit -no_init scripts/analysis/port_window_probe.tcl
# Reads FLOW_DIR/5_1_grt.odb with global-route parasitics, runs the port
# window section of flow/sukkur_pre/eco.tcl as it stands (read from that
# file, between its "Port window" heading and its slack line), then the
# threshold swaps for setup and the hold repair with the hold cells, as the
# ECO makes them, and writes eco.rpt and eco_port_window.txt to OUT. MARGIN
# replaces the step's port_window_margin. Nothing is written to FLOW_DIR.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl
set ::clock_tree_built 1
set report_dir $::env(OUT)
file mkdir $report_dir
set out $report_dir/eco.rpt
file delete $out
load_stage 5_1_grt.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $::setup::dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The ECO's own procedures and its port-window section
set channel [open $block_dir/eco.tcl r]
set eco [read $channel]
close $channel
foreach name {slack_figures worst_slack_at} {
    if {![regexp "\nproc $name \\{.*?\n\\}\n" $eco body]} {
        error "port_window_probe: proc $name not found in eco.tcl"
    }
    eval $body
}
set first [string first "\n# Port window\n" $eco]
set last  [string first "\nslack_figures \"port window\"\n" $eco]
if {$first < 0 || $last < $first} {
    error "port_window_probe: the port window section was not found in eco.tcl"
}
set section [string range $eco $first [expr {$last + [string length "\nslack_figures \"port window\"\n"]}]]
if {[info exists ::env(MARGIN)]} {
    regsub {\nset port_window_margin\s+\S+} $section "\nset port_window_margin $::env(MARGIN)" section
}
slack_figures before
eval $section

repair_timing -setup -sequence vt_swap -setup_margin $::setup::margin(drt,setup) -repair_tns 100 \
    -max_passes 1000 -skip_pin_swap -skip_size_down -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
slack_figures "vt swaps"
set count [llength [$block getInsts]]
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {$name ni $::setup::hold_buffers && $name ni $::setup::dont_use} {
        lappend other_buffers $name
    }
}
set_dont_use [lsort -unique $other_buffers]
catch {repair_timing -hold -hold_margin $::setup::margin(drt,hold) -max_buffer_percent 3} message
set channel [open $out a]
puts $channel [format "%-24s %8d" "hold buffers" [expr {[llength [$block getInsts]] - $count}]]
close $channel
slack_figures "hold repair"
puts "port_window_probe: written to $report_dir"
