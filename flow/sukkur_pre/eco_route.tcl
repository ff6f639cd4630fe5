# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the ECO's routed repair
# ----------------------------------------------------------------------------
# Run by the make step after eco.tcl has ended. Reads 5_2_eco.odb, in which
# the nets that the repair changed have lost their wires and have new
# global routes, and routes them. Each step runs in an OpenROAD session of
# its own (eco_route_step.tcl), so that no router state outlives a stopped
# route:
#
# * before the first attempt, and with each later clearing of wires, every
#   net whose wires meet a pin of its own on a routing layer at a point that
#   is not one of the pin's access points, on a line of the global-route
#   grid or with such a line between it and the pin's nearest access point,
#   loses its wires. The router's routing windows end on those lines; read
#   back, such a route makes the router take the pin into the window that
#   holds the point, and it stops with DRT-1231 when none of the pin's
#   access points lies in that window (eco_pins.tcl, contacts_off_access);
# * an attempt routes its input database with the flow's pass limit;
# * when the router stops with DRT-1231 (a pin without access point), the
#   nets of the pins that it names lose their wires in that input, and the
#   next attempt routes the result;
# * when a route ends with violations, the nets that the violation report
#   names lose their wires in the routed result, and the next attempt
#   routes that;
# * the first route that ends with no violation is checked for nets without
#   wires and extracted with OpenRCX, its slack is appended to
#   reports/eco.rpt, and it is written as 5_3_eco.odb.
#
# After eco_route_attempts attempts, or on any other stop of a step, the
# stage fails and writes no 5_3_eco.odb. Every step's outcome is a line of
# reports/eco.rpt, and each attempt keeps its router log
# (reports/eco_route_K.log) and violation report (eco_violations_K.rpt).
source flow/lib/block.tcl

set flow_dir   [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports
set out        $report_dir/eco.rpt
if {![info exists ::env(DRT_ITERATIONS)]} {
    set ::env(DRT_ITERATIONS) $drt_iterations
}
set eco_route_attempts 5

proc note {text} {
    global out
    set channel [open $out a]
    puts $channel $text
    close $channel
    puts "eco_route: $text"
}

# One step in a session of its own, with its environment and its own log
proc run_step {label environment} {
    global threads report_dir block_dir
    set assignments {}
    foreach {name value} $environment {
        lappend assignments $name=$value
    }
    set code [catch {
        exec env {*}$assignments openroad -threads $threads -exit -no_init $block_dir/eco_route_step.tcl \
            > $report_dir/eco_route_$label.session.log 2>@1
    } message]
    if {$code} {
        note [format "%-24s %s" "step failed" "$label, reports/eco_route_$label.session.log"]
        error "eco_route: step $label failed: [lindex [split [string trim $message] \n] end]"
    }
}

# The nets named in a violation report: each "srcs:" line's net: entries.
# A violation count with no report, or a report whose count of violations
# differs from the router's, stops the stage.
proc violation_list {report markers list} {
    if {![file exists $report]} {
        error "eco_route: $markers violations and no report $report"
    }
    set channel [open $report r]
    set found 0
    set names {}
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr found
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend names $name
            }
        }
    }
    close $channel
    if {$found != $markers} {
        error "eco_route: $report lists $found violations, the router $markers"
    }
    set channel [open $list w]
    foreach name [lsort -unique $names] {
        puts $channel [list net $name]
    }
    close $channel
    return [llength [lsort -unique $names]]
}

file delete $flow_dir/5_3_eco.odb
foreach old [glob -nocomplain $flow_dir/5_2_eco_*.odb $flow_dir/5_3_eco_*.odb] {
    file delete $old
}
# Clearing of wires in a session of its own: the nets in the list, then
# those met off their pins' access points. Returns the database written.
proc strip {label input output list must_clear} {
    global report_dir
    set result $report_dir/eco_route_${label}_strip.result
    file delete $result
    run_step ${label}_strip [list \
        ECO_ROUTE_STEP   strip \
        ECO_ROUTE_IN     $input \
        ECO_ROUTE_OUT    $output \
        ECO_ROUTE_LIST   $list \
        ECO_ROUTE_RESULT $result]
    set channel [open $result r]
    set words [string trim [read $channel]]
    close $channel
    if {[llength $words] != 4 || [lindex $words 0] ne "stripped" || [lindex $words 2] ne "off_access" ||
        ![string is integer -strict [lindex $words 1]] || ![string is integer -strict [lindex $words 3]]} {
        error "eco_route: unparsed result of clearing $label: $words"
    }
    note [format "%-24s %d, attempt %s" "nets cleared" [lindex $words 1] $label]
    note [format "%-24s %d, attempt %s" "nets off access points" [lindex $words 3] $label]
    if {$must_clear && [lindex $words 1] + [lindex $words 3] == 0} {
        error "eco_route: attempt $label left no net whose wires could be cleared"
    }
    return $output
}

# Before the first attempt, the nets that meet a pin of their own off its
# access points lose their wires.
set list $report_dir/eco_route_0.strip
close [open $list w]
set input [strip 0 $flow_dir/5_2_eco.odb $flow_dir/5_2_eco_1.odb $list 0]
set routed ""
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set result $report_dir/eco_route_$attempt.result
    file delete $result
    set attempt_out $flow_dir/5_3_eco_$attempt.odb
    run_step $attempt [list \
        ECO_ROUTE_STEP   route \
        ECO_ROUTE_IN     $input \
        ECO_ROUTE_OUT    $attempt_out \
        ECO_ROUTE_LOG    $report_dir/eco_route_$attempt.log \
        ECO_ROUTE_DRC    $report_dir/eco_violations_$attempt.rpt \
        ECO_ROUTE_RESULT $result]
    if {![file exists $result]} {
        error "eco_route: attempt $attempt wrote no result"
    }
    set channel [open $result r]
    set words [string trim [read $channel]]
    close $channel
    set kind [lindex $words 0]
    if {$kind eq "end" && [string is integer -strict [lindex $words 1]]} {
        set markers [lindex $words 1]
        note [format "%-24s %d, attempt %d" "route violations" $markers $attempt]
        if {$markers == 0} {
            set routed $attempt_out
            break
        }
        if {$attempt == $eco_route_attempts} {
            error "eco_route: $markers violations after the detailed route, attempt $attempt of $eco_route_attempts"
        }
        set list $report_dir/eco_route_$attempt.strip
        set count [violation_list $report_dir/eco_violations_$attempt.rpt $markers $list]
        note [format "%-24s %d, attempt %d" "violation nets" $count $attempt]
        set next_input $attempt_out
    } elseif {$kind eq "no_access" && [llength $words] > 1} {
        if {$attempt == $eco_route_attempts} {
            error "eco_route: DRT-1231 on [lrange $words 1 end], attempt $attempt of $eco_route_attempts"
        }
        set list $report_dir/eco_route_$attempt.strip
        set channel [open $list w]
        foreach pin [lrange $words 1 end] {
            puts $channel [list pin $pin]
            note [format "%-24s %s, attempt %d" "no access point" $pin $attempt]
        }
        close $channel
        set next_input $input
    } else {
        error "eco_route: unparsed result of attempt $attempt: $words"
    }
    set input [strip $attempt $next_input $flow_dir/5_2_eco_[expr {$attempt + 1}].odb $list 1]
}
if {$routed eq ""} {
    error "eco_route: no route ended"
}
run_step report [list ECO_ROUTE_STEP report ECO_ROUTE_IN $routed]
file rename -force $routed $flow_dir/5_3_eco.odb
foreach old [glob -nocomplain $flow_dir/5_2_eco_*.odb $flow_dir/5_3_eco_*.odb] {
    file delete $old
}
