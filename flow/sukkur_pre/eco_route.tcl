# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the ECO's routed repair
# ----------------------------------------------------------------------------
# Run by the make step after eco.tcl has ended, in a session of its own,
# with no extraction before the route. Reads 5_2_eco.odb, in which the nets that the repair changed have
# lost their wires and have new global routes, routes them, writes
# 5_3_eco.odb, and appends the slack after the route to reports/eco.rpt, on
# an OpenRCX extraction of the new route, read before the SDC and again
# after it.
source flow/lib/common.tcl

if {[info exists ::env(DRT_ITERATIONS)]} {
    set drt_iterations $::env(DRT_ITERATIONS)
}
set ::clock_tree_built 1
read_db $flow_dir/5_2_eco.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set block [ord::get_db_block]
set out   $report_dir/eco.rpt

# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the ECO did not touch; run 09's ECO stopped so on
# u_streamer.hold_low[312]_reg/D, and run 23's twice, on SE pins of scan
# flops whose scan-enable nets kept their wires. The nets of the pins that
# it names lose their wires too, and the route is run again, up to
# eco_route_attempts in all: run 23's third attempt was its first to pass
# its second pass.
set eco_route_attempts 5
proc pins_without_access {log} {
    set pins {}
    set channel [open $log r]
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# The nets named in the router's violation report, other than supply nets
proc violation_nets {report} {
    global block
    if {![file exists $report]} {
        error "eco_route: [detailed_route_num_drvs] violations and no report $report"
    }
    set channel [open $report r]
    set nets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ ""} $name]]
                }
                if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
    }
    close $channel
    return $nets
}

# A route that ends with violations is run again once the nets that they
# name have lost their wires, within the same attempts.
set_thread_count $drt_threads
for {set attempt 1} {1} {incr attempt} {
    set log $report_dir/eco_route_$attempt.log
    set code [catch {
        tee -file $log [list detailed_route \
            -droute_end_iter $drt_iterations \
            -output_drc      $report_dir/eco_violations.rpt \
            -verbose         1]
    } message]
    if {!$code} {
        set markers [detailed_route_num_drvs]
        if {$markers == 0 || $attempt == $eco_route_attempts} {
            break
        }
        set nets [violation_nets $report_dir/eco_violations.rpt]
        if {![llength $nets]} {
            break
        }
        set channel [open $out a]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $channel [format "%-24s %s, attempt %d" "violation net" [$net getName] $attempt]
        }
        close $channel
        continue
    }
    set pins [pins_without_access $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == $eco_route_attempts} {
        error "eco_route: detailed route attempt $attempt failed: $message"
    }
    set channel [open $out a]
    foreach pin $pins {
        set iterm NULL
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            close $channel
            error "eco_route: pin $pin of DRT-1231 not found in the database"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $channel [format "%-24s %s (net %s), attempt %d" "no access point" $pin [$net getName] $attempt]
    }
    close $channel
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    error "eco_route: $markers violations after the detailed route"
}
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
write_db $flow_dir/5_3_eco.odb

# Slack on the new route's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
proc read_route_parasitics {} {
    global flow_dir
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco.spef
    }
}
read_route_parasitics
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_route_parasitics
proc worst_slack_at {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco_route: no $side path at $corner"
    }
    return $worst
}
set channel [open $out a]
puts $channel [format "%-12s setup_wns_slow %8.1f  hold_wns_slow %8.1f  hold_wns_fast %8.1f  setup_tns %10.1f" \
    after [worst_slack_at slow max] [worst_slack_at slow min] [worst_slack_at fast min] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $channel
