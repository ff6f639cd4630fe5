# ----------------------------------------------------------------------------
# congestion.tcl : global-route congestion of the placed design
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
load_stage 3_place.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_layer_adjustments

# A route that may overflow, with few repair rounds: this reads the demand
# and is never saved as a database.
global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $report_dir/place_congestion.rpt -verbose
