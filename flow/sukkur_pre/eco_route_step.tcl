# ----------------------------------------------------------------------------
# eco_route_step.tcl : one step of the ECO's detailed route
# ----------------------------------------------------------------------------
# Run by eco_route.tcl, each step in a session of its own. ECO_ROUTE_STEP
# names the step:
#   route   reads ECO_ROUTE_IN, runs the detailed router with the router's
#           log in ECO_ROUTE_LOG and its violations in ECO_ROUTE_DRC, writes
#           ECO_ROUTE_OUT when the router ends, and writes ECO_ROUTE_RESULT:
#           "end N" (N violations left) or "no_access PIN ..." (the router
#           stopped with DRT-1231 on the pins named). Any other stop of the
#           router leaves no result file, and the driver stops.
#   strip   reads ECO_ROUTE_IN and the list ECO_ROUTE_LIST ("pin NAME" or
#           "net NAME", one a line, or none), destroys the wires of each net
#           named or reached by a pin named (supply nets aside), then runs
#           pin_access and destroys the wires of every net that meets a pin
#           of its own on a routing layer at a point that is not one of the
#           pin's access points, where a line of the global-route grid
#           passes through it or between it and the pin's nearest access
#           point (listed in ECO_ROUTE_LIST.off_access),
#           writes ECO_ROUTE_OUT, and writes "stripped N off_access M" to
#           ECO_ROUTE_RESULT when that is set.
#   report  reads ECO_ROUTE_IN, fails on a net without wires, extracts the
#           route with OpenRCX and appends the slack to reports/eco.rpt.
source flow/lib/common.tcl

foreach name {ECO_ROUTE_STEP ECO_ROUTE_IN} {
    if {![info exists ::env($name)]} {
        error "eco_route_step: $name not set"
    }
}
set step $::env(ECO_ROUTE_STEP)
if {$step ni {route strip report}} {
    error "eco_route_step: ECO_ROUTE_STEP must be route, strip or report, not $step"
}
set ::clock_tree_built 1
read_db $::env(ECO_ROUTE_IN)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set block [ord::get_db_block]

source $block_dir/eco_pins.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
if {$step eq "route"} {
    foreach name {ECO_ROUTE_OUT ECO_ROUTE_LOG ECO_ROUTE_DRC ECO_ROUTE_RESULT DRT_ITERATIONS} {
        if {![info exists ::env($name)]} {
            error "eco_route_step: $name not set"
        }
    }
    file delete $::env(ECO_ROUTE_RESULT) $::env(ECO_ROUTE_DRC)
    set_thread_count $drt_threads
    set code [catch {
        tee -file $::env(ECO_ROUTE_LOG) [list detailed_route \
            -droute_end_iter $::env(DRT_ITERATIONS) \
            -output_drc      $::env(ECO_ROUTE_DRC) \
            -verbose         1]
    } message]
    if {$code} {
        # DRT-1231 names its pin in the log; any other stop is the driver's
        # to report, with no result written.
        set pins {}
        set channel [open $::env(ECO_ROUTE_LOG) r]
        foreach line [split [read $channel] \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $channel
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error "eco_route_step: the detailed route stopped: $message"
        }
        set channel [open $::env(ECO_ROUTE_RESULT) w]
        puts $channel [concat no_access [lsort -unique $pins]]
        close $channel
        # Where the net's wires meet each pin named, for the record
        set channel [open $::env(ECO_ROUTE_LOG).pins w]
        foreach pin [lsort -unique $pins] {
            set iterm [find_pin_named $pin]
            if {$iterm eq "NULL"} {
                puts $channel "$pin: not found"
                continue
            }
            write_pin_contacts $channel $pin $iterm
        }
        close $channel
        exit
    }
    set markers [detailed_route_num_drvs]
    write_db $::env(ECO_ROUTE_OUT)
    set channel [open $::env(ECO_ROUTE_RESULT) w]
    puts $channel "end $markers"
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
if {$step eq "strip"} {
    foreach name {ECO_ROUTE_OUT ECO_ROUTE_LIST} {
        if {![info exists ::env($name)]} {
            error "eco_route_step: $name not set"
        }
    }
    set channel [open $::env(ECO_ROUTE_LIST) r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set stripped 0
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line kind name
        if {$kind eq "pin"} {
            set iterm [find_pin_named $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_route_step: pin $name not found, or on no net"
            }
            set net [$iterm getNet]
        } elseif {$kind eq "net"} {
            set net [find_net_named $name]
            if {$net eq "NULL"} {
                error "eco_route_step: net $name not found"
            }
        } else {
            error "eco_route_step: unparsed line in $::env(ECO_ROUTE_LIST): $line"
        }
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    puts "eco_route_step: wires of $stripped listed nets destroyed"

    # Then every net whose wires meet a pin of its own off the pin's access
    # points, as pin_access finds them on the design as it stands.
    set layers {}
    set low  [[[ord::get_db_tech] findLayer $min_route_layer] getRoutingLevel]
    set high [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low &&
            [$layer getRoutingLevel] <= $high} {
            lappend layers [$layer getName]
        }
    }
    set_thread_count $threads
    pin_access
    set off_access 0
    set channel [open $::env(ECO_ROUTE_LIST).off_access w]
    foreach contact [contacts_off_access $layers] {
        lassign $contact pin name kind layer x y
        puts $channel $contact
        set net [find_net_named $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr off_access
        }
    }
    close $channel
    puts "eco_route_step: wires of $off_access nets met off their pins' access points destroyed"
    write_db $::env(ECO_ROUTE_OUT)
    if {[info exists ::env(ECO_ROUTE_RESULT)]} {
        set channel [open $::env(ECO_ROUTE_RESULT) w]
        puts $channel "stripped $stripped off_access $off_access"
        close $channel
    }
    exit
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {![design_is_routed]} {
    error "eco_route_step: the design has unrouted nets"
}
set out $report_dir/eco.rpt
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
        error "eco_route_step: no $side path at $corner"
    }
    return $worst
}
set channel [open $out a]
puts $channel [format "%-12s setup_wns_slow %8.1f  hold_wns_slow %8.1f  hold_wns_fast %8.1f  setup_tns %10.1f" \
    after [worst_slack_at slow max] [worst_slack_at slow min] [worst_slack_at fast min] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $channel
