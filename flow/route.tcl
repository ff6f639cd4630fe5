# ----------------------------------------------------------------------------
# route.tcl : global routing with repair, then detailed routing
# ----------------------------------------------------------------------------
# ROUTE_STEP selects the step: global (4_cts.odb to 5_1_grt.odb) or detailed
# (5_1_grt.odb to 5_route.odb).
source flow/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# A trial can bound the repair passes further than the settings do.
foreach {name variable} {GRT_ITERATIONS grt_iterations DRT_ITERATIONS drt_iterations
                         GRT_REPAIR_OVERFLOW grt_repair_overflow} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
if {$step ni {global detailed}} {
    error "route: ROUTE_STEP must be global or detailed, not $step"
}

set ::clock_tree_built 1

proc worst_slack_at {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc timing_figures {out label} {
    set channel [open $out a]
    foreach corner {slow fast} {
        puts $channel [format "%-24s %-6s setup_wns %8s  hold_wns %8s  setup_tns %10.1f" $label $corner \
            [worst_slack_at $corner max] [worst_slack_at $corner min] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]]
    }
    close $channel
}

# Failing endpoints by register group (bit indices folded), worst first, and
# the worst setup and hold paths in full.
proc path_figures {out label} {
    set channel [open $out a]
    foreach {corner side} {slow max fast min slow min} {
        set groups [dict create]
        set count 0
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            regsub -all {\[[0-9]+\]} $key {[]} key
            set slack [get_property $path slack]
            if {![dict exists $groups $key]} {
                dict set groups $key [list $slack 0]
            }
            lassign [dict get $groups $key] worst number
            dict set groups $key [list [expr {min($worst, $slack)}] [incr number]]
            incr count
        }
        puts $channel "$label: $count failing $side endpoints at $corner"
        set rows {}
        dict for {key value} $groups {
            lappend rows [list {*}$value $key]
        }
        foreach row [lrange [lsort -real -index 0 $rows] 0 24] {
            puts $channel [format "  %8.1f %6d  %s" {*}$row]
        }
    }
    close $channel
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $out
    report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $out
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    load_stage 4_cts.odb
    set_propagated_clock [all_clocks]
    set_dont_use $::setup::dont_use
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
    set_layer_adjustments

    # The tree's non-default rules come off before routing. On run 06 the
    # global router, short of tracks, dropped them one clock net at a time
    # and began its repair passes again after each, for over an hour.
    set rules 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr rules
        }
    }
    puts "route: non-default rules taken off $rules nets"

    set congestion $report_dir/grt_congestion.rpt
    pin_access

    # A route that still overflows after its congestion passes goes on to
    # the detailed router, which reports what it cannot mend. The overflow
    # stands in the log and in grt_congestion.rpt.
    file delete $congestion
    set router_options {}
    if {[info exists ::env(GRT_CUGR)] && $::env(GRT_CUGR)} {
        lappend router_options -use_cugr
    }
    if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
        lappend router_options -resistance_aware
    }
    set grt_log $report_dir/grt_route.log
    tee -file $grt_log [list global_route -congestion_iterations $grt_iterations \
        -congestion_report_file $congestion -allow_congestion -verbose {*}$router_options]
    estimate_parasitics -global_routing

    set out $report_dir/grt_timing.rpt
    file delete $out
    timing_figures $out "after global route"
    file delete $report_dir/grt_paths.rpt
    path_figures $report_dir/grt_paths.rpt "after global route"

    # Repair on an overflowing route reads wires that the detailed router
    # will move, and each incremental round runs the congestion passes again
    # (about ten minutes a pass on run 06), so it waits for a route with at
    # most grt_repair_overflow congested global cells.
    # The overflow is read from the router's own final report; a route whose
    # report is missing or unparsed counts as overflowing. The congestion
    # file is written only when cells overflow, so its absence proves nothing.
    set overflow ""
    set channel [open $grt_log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    close $channel
    set overflowed 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        set overflowed [regexp -all {violation type} [read $channel]]
        close $channel
    }
    if {$overflow eq ""} {
        puts "route: no final congestion report in $grt_log, the route counts as overflowing"
        set overflowed [expr {$grt_repair_overflow + 1}]
    } elseif {$overflow > 0 && $overflowed == 0} {
        set overflowed [expr {$grt_repair_overflow + 1}]
    }
    if {$overflowed > $grt_repair_overflow} {
        puts "route: overflow [expr {$overflow eq {} ? {unknown} : $overflow}], $overflowed congested global cells left, repair at global route skipped"
        set channel [open $out a]
        puts $channel "repair skipped: overflow [expr {$overflow eq {} ? {unknown} : $overflow}], $overflowed congested global cells"
        close $channel
        check_placement -verbose
        write_guides $flow_dir/route.guide
        write_db $flow_dir/5_1_grt.odb
        report_design_area
        exit
    }

    # Repair on route estimates, each round legalised and routed again
    set_placement_padding -global -left $place_pad -right $place_pad
    repair_design -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -congestion_report_file $congestion

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::setup::margin(grt,setup) -repair_tns 100 -max_passes 1000 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -congestion_report_file $congestion

    # Hold repair uses the set-up's hold buffers and delay cells alone.
    estimate_parasitics -global_routing
    set other_buffers {}
    foreach cell [get_lib_cells */BUF*] {
        set name [get_name $cell]
        if {$name ni $::setup::hold_buffers && $name ni $::setup::dont_use} {
            lappend other_buffers $name
        }
    }
    set other_buffers [lsort -unique $other_buffers]
    set_dont_use $other_buffers
    unset_dont_use $::setup::delay_cells
    repair_timing -hold -hold_margin $::setup::margin(grt,hold) -max_buffer_percent 20 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -congestion_report_file $congestion
    unset_dont_use $other_buffers
    set_dont_use $::setup::dont_use

    check_placement -verbose

    estimate_parasitics -global_routing
    timing_figures $out "after repair"
    path_figures $report_dir/grt_paths.rpt "after repair"
    write_guides $flow_dir/route.guide
    write_db $flow_dir/5_1_grt.odb
    report_design_area
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
load_stage 5_1_grt.odb
set_thread_count $drt_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {![grt::have_routes]} {
    error "route: 5_1_grt.odb holds no global routes"
}

detailed_route \
    -droute_end_iter       $drt_iterations \
    -output_drc            $report_dir/drt_violations.rpt \
    -output_maze           $report_dir/drt_maze.log \
    -drc_report_iter_step  5 \
    -verbose               1

set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"
write_db $flow_dir/5_route.odb

if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
report_design_area
