# ----------------------------------------------------------------------------
# route.tcl : global routing with repair, then detailed routing
# ----------------------------------------------------------------------------
# ROUTE_STEP selects the step: global (4_cts.odb to 5_1_grt_route.odb),
# repair (to 5_1_grt.odb) or detailed (to 5_route.odb).
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# A trial can bound the repair passes further than the settings do.
foreach {name variable} {GRT_ITERATIONS grt_iterations DRT_ITERATIONS drt_iterations
                         GRT_REPAIR_OVERFLOW grt_repair_overflow
                         GRT_HOLD_BUFFER_PERCENT grt_hold_buffer_percent} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
if {$step ni {global repair detailed}} {
    error "route: ROUTE_STEP must be global, repair or detailed, not $step"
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

# Global route with the router's log kept, then global-route parasitics
proc route_globally {log congestion} {
    global grt_iterations
    file delete $congestion
    set router_options {}
    if {[info exists ::env(GRT_CUGR)] && $::env(GRT_CUGR)} {
        lappend router_options -use_cugr
    }
    if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
        lappend router_options -resistance_aware
    }
    tee -file $log [list global_route -congestion_iterations $grt_iterations \
        -congestion_report_file $congestion -allow_congestion -verbose {*}$router_options]
    estimate_parasitics -global_routing
}

# Congested global cells of a route. The overflow is read from the router's
# own final report, and a route whose report is missing or unparsed counts
# as overflowing. The congestion file is written only when cells overflow,
# so its absence proves nothing.
proc congested_cells {log congestion} {
    global grt_repair_overflow
    set overflow ""
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    close $channel
    if {$overflow eq ""} {
        puts "route: no final congestion report in $log, the route counts as overflowing"
        return [expr {$grt_repair_overflow + 1}]
    }
    set cells 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        set cells [regexp -all {violation type} [read $channel]]
        close $channel
    }
    if {$overflow > 0 && $cells == 0} {
        puts "route: overflow $overflow without a congestion file, the route counts as overflowing"
        return [expr {$grt_repair_overflow + 1}]
    }
    puts "route: overflow $overflow, $cells congested global cells"
    return $cells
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

    pin_access
    route_globally $report_dir/grt_route.log $report_dir/grt_congestion.rpt

    set out $report_dir/grt_timing.rpt
    file delete $out $report_dir/grt_paths.rpt
    timing_figures $out "after global route"
    path_figures $report_dir/grt_paths.rpt "after global route"
    write_db $flow_dir/5_1_grt_route.odb
    exit
}

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------
# Repair runs in a session of its own on the route read back from the
# database, and only the nets that it changes are routed again when it
# ends. In the session that routed, every change is rerouted as repair
# goes: there repair_design took 45 to 60 minutes on run 11's route and
# hold repair ran at about ten iterations a minute, against 14 minutes and
# six minutes on the same kind of route read from its database.
if {$step eq "repair"} {
    set resume [expr {[info exists ::env(GRT_REPAIR_FROM)] ? $::env(GRT_REPAIR_FROM) : ""}]
    if {$resume ni {"" setup hold}} {
        error "route: GRT_REPAIR_FROM must be setup, hold or unset, not $resume"
    }
    # The SDC is read once the routes are estimated, and the estimate is made
    # again after it: at_mean_arrival picks the register that the port
    # budgets count from when the SDC is read, and on a database without
    # parasitics it picks by cell delays alone. Read so, run 13's ECO
    # database gave setup at SS -205.6 ps against -218.0 ps, as the sign-off
    # timing script reads it (parasitics, SDC, parasitics).
    read_db $flow_dir/[dict get {"" 5_1_grt_route.odb setup 5_1_grt_setup.odb hold 5_1_grt_hold.odb} $resume]
    load_layer_rc
    set_dont_use $::setup::dont_use
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
    set_layer_adjustments
    if {![grt::have_routes]} {
        error "route: the database holds no global routes"
    }
    estimate_parasitics -global_routing
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing

    # The report keeps the global step's lines and those of the repair that
    # this session starts from.
    set out $report_dir/grt_timing.rpt
    set channel [open $out]
    set kept {}
    foreach line [split [string trim [read $channel]] \n] {
        set label [string range $line 0 23]
        if {[string match "after global route*" $label] ||
            ($resume ne "" && [string trim $label] in {"after repair_design" "after setup repair"}) ||
            ($resume eq "hold" && [string trim $label] eq "after hold repair")} {
            lappend kept $line
        }
    }
    close $channel
    set channel [open $out w]
    puts $channel [join $kept \n]
    close $channel

    # Repair on an overflowing route reads wires that the detailed router
    # will move, so it waits for a route with at most grt_repair_overflow
    # congested global cells.
    set overflowed [congested_cells $report_dir/grt_route.log $report_dir/grt_congestion.rpt]
    if {$overflowed > $grt_repair_overflow} {
        puts "route: $overflowed congested global cells left, repair at global route skipped"
        set channel [open $out a]
        puts $channel "repair skipped: $overflowed congested global cells"
        close $channel
        check_placement -verbose
        write_guides $flow_dir/route.guide
        write_db $flow_dir/5_1_grt.odb
        report_design_area
        exit
    }

    # Electrical and setup repair, written as 5_1_grt_setup.odb, then hold
    # repair, written as 5_1_grt_hold.odb. GRT_REPAIR_FROM=setup or hold
    # starts again after the one named, for trials: the nets that the
    # earlier part changed keep the routes of the first route.
    set_placement_padding -global -left $place_pad -right $place_pad
    global_route -start_incremental
    if {$resume eq ""} {
        repair_design -verbose
        timing_figures $out "after repair_design"
        # Setup is repaired by sizing and threshold swaps alone. The second
        # route undoes much of what new buffers and clones gain, since their
        # nets are timed on routes that no longer reach their pins: on run
        # 12's route the whole repair went from -235.2 to -99.9 ps and, routed
        # again, to -194.7 ps; sizing and swaps alone went to -139.4 ps and,
        # routed again, to -161.4 ps (total negative slack -10.2 against
        # -5.1 ns; scripts/analysis/grt_sizing_probe.tcl).
        repair_timing -setup -setup_margin $::setup::margin(grt,setup) -repair_tns 100 -max_passes 1000 \
            -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
        timing_figures $out "after setup repair"
        write_db $flow_dir/5_1_grt_setup.odb
    }

    # A block's own step before hold repair, if it has one
    # (FLOW_BLOCK/grt_before_hold.tcl).
    if {$resume ne "hold" && [file exists $block_dir/grt_before_hold.tcl]} {
        source $block_dir/grt_before_hold.tcl
        timing_figures $out "after block step"
    }

    # Hold repair uses the set-up's hold buffers alone, and
    # at most grt_hold_buffer_percent of the instances. -max_iterations does
    # not bound it: on run 11's route it went on past 2,600 iterations and
    # 3,100 buffers, with the worst endpoint unchanged from the 140th.
    set other_buffers {}
    foreach cell [get_lib_cells */BUF*] {
        set name [get_name $cell]
        if {$name ni $::setup::hold_buffers && $name ni $::setup::dont_use} {
            lappend other_buffers $name
        }
    }
    set other_buffers [lsort -unique $other_buffers]
    if {$resume ne "hold" && $grt_hold_buffer_percent > 0} {
        set_dont_use $other_buffers
        if {[catch {repair_timing -hold -hold_margin $::setup::margin(grt,hold) \
                        -max_buffer_percent $grt_hold_buffer_percent -verbose} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            puts "route: hold repair stopped at its buffer bound"
        }
        unset_dont_use $other_buffers
        set_dont_use $::setup::dont_use
        timing_figures $out "after hold repair"
        write_db $flow_dir/5_1_grt_hold.odb
    }

    # Hold buffers crowd beside the macros' pins, and on run 11 six of them
    # found no site within the legaliser's default reach (DPL-0036), so the
    # reach is that of the tree stage.
    detailed_placement -max_displacement {2000 200}
    check_placement -verbose

    # Only the nets of new, resized and moved cells are routed again. A
    # second route of the whole design undid the repair: on run 16d's route
    # setup at SS went from +21.2 to -25.0 ps and hold at FF from +10.0 to
    # -8.7 ps, and the incremental route of the same repair kept +21.2 and
    # +10.0 ps. The router's report then counts the rerouted nets alone, and
    # the first route's report stays that of the design.
    tee -file $report_dir/grt_reroute.log [list global_route -end_incremental \
        -congestion_report_file $report_dir/grt_reroute_congestion.rpt -verbose]
    estimate_parasitics -global_routing
    timing_figures $out "after repair"
    path_figures $report_dir/grt_paths.rpt "after repair"
    puts "route: [congested_cells $report_dir/grt_reroute.log $report_dir/grt_reroute_congestion.rpt] congested global cells among the rerouted nets"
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
