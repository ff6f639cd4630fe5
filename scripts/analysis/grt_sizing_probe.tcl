# ----------------------------------------------------------------------------
# grt_sizing_probe.tcl : repair at global route by sizing alone, then a
# second whole route
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir
#         openroad -exit -no_init scripts/analysis/grt_sizing_probe.tcl
# Reads FLOW_DIR/5_1_grt_route.odb, runs repair_design and a setup repair
# without buffering, cloning, buffer removal or pin swaps, legalises, routes
# the whole design again, and prints the slack on global-route parasitics
# after each step (lines "T ..."). It writes FLOW_DIR/5_1_grt_sizing.odb.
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
load_stage 5_1_grt_route.odb
set_propagated_clock [all_clocks]
set_dont_use $::setup::dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_layer_adjustments
estimate_parasitics -global_routing
figs loaded
set_placement_padding -global -left $place_pad -right $place_pad
repair_design -verbose
figs after_repair_design
repair_timing -setup -setup_margin $::setup::margin(grt,setup) -repair_tns 100 -max_passes 1000 \
   -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
figs after_sizing
detailed_placement -max_displacement {2000 200}
grt::clear_route_guides
pin_access
global_route -congestion_iterations $grt_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
figs rerouted
write_db $flow_dir/5_1_grt_sizing.odb
