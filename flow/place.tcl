# ----------------------------------------------------------------------------
# place.tcl : electrical repair and detailed placement
# ----------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_place_gp.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
set_dont_use $::setup::dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations != 0} {
    error "place: $violations placement violations"
}

estimate_parasitics -placement
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
set timing_report $report_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $timing_report
report_worst_slack -corner slow -max -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -corner fast -min -digits 1 >> $timing_report

# Congestion from a global route that may overflow. The database is written
# above, so the route guides stay out of it.
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt \
    -verbose > $report_dir/place_global_route.rpt
