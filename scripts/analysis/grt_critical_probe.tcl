# ----------------------------------------------------------------------------
# grt_critical_probe.tcl : the second global route with and without
# timing-critical nets routed first
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir CNP=percent openroad -exit -no_init \
#         scripts/analysis/grt_critical_probe.tcl
# Reads FLOW_DIR/5_1_grt_setup.odb (the route after setup repair), legalises
# it, routes the whole design again as the repair step does, with
# -critical_nets_percentage CNP when CNP is above 0, and prints the slack on
# global-route parasitics before and after (lines "T ..."). It writes no
# database.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl
set ::clock_tree_built 1
proc stamp {msg} { puts "T [clock format [clock seconds] -format %H:%M:%S] $msg" }
proc ws {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] { set worst [expr {min($worst,[get_property $path slack])}] }
  return $worst }
proc figs {label} { stamp "$label setup_slow [ws slow max] hold_slow [ws slow min] hold_fast [ws fast min] tns [expr {1e12*[sta::total_negative_slack_cmd max]}]" }
load_stage 5_1_grt_setup.odb
set_propagated_clock [all_clocks]
set_dont_use $::setup::dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_layer_adjustments
estimate_parasitics -global_routing
figs "loaded"
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement {2000 200}
grt::clear_route_guides
pin_access
set opts {}
if {$::env(CNP) > 0} { lappend opts -critical_nets_percentage $::env(CNP) }
global_route -congestion_iterations $grt_iterations -allow_congestion -verbose {*}$opts
estimate_parasitics -global_routing
figs "rerouted CNP=$::env(CNP)"
