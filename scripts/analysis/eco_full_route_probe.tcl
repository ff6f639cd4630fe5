# ----------------------------------------------------------------------------
# eco_full_route_probe.tcl : the ECO's repair routed again as a whole
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir OUT=folder [PASSES=n]
#         openroad -threads 12 -exit -no_init scripts/analysis/eco_full_route_probe.tcl
# Reads FLOW_DIR/5_2_eco.odb (the ECO's repair, with the global routes of
# the nets that it changed), destroys the detailed wires of every signal
# and clock net, and runs the detailed router on the whole design from the
# route guides, with the route stage's settings and passes 0 to PASSES
# (default 40). Writes the violation report every five passes, the route
# as OUT/5_3_full.odb and the count as the last line of its log. Nothing
# is written to FLOW_DIR. The ECO's own route (eco_route.tcl) routes only
# the changed nets among the fixed wires of the rest.
source flow/lib/common.tcl
set ::clock_tree_built 1
set report_dir $::env(OUT)
file mkdir $report_dir
set passes [expr {[info exists ::env(PASSES)] ? $::env(PASSES) : 40}]
read_db $flow_dir/5_2_eco.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "probe: wires destroyed on $destroyed nets"
set_thread_count $drt_threads
detailed_route \
    -droute_end_iter      $passes \
    -output_drc           $report_dir/drt_violations.rpt \
    -drc_report_iter_step 5 \
    -verbose              1
write_db $report_dir/5_3_full.odb
puts "probe: [detailed_route_num_drvs] violations after detailed routing"
