# ----------------------------------------------------------------------------
# estimate_vs_route.tcl : wire capacitance and clock arrival, placement
# estimate against global routes, on one global-route database
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir OUT=prefix
#         openroad -exit -no_init scripts/analysis/estimate_vs_route.tcl
# Reads FLOW_DIR/5_1_grt.odb with the flow's views and constraints, and for
# each of estimate_parasitics -placement and -global_routing writes
#   OUT_cap_MODE.txt  net, wire capacitance (fF), kind (clock or signal),
#                     half-perimeter (um); every clock net and every
#                     twentieth signal net
#   OUT_arr_MODE.txt  clk_cu register clock pin, late arrival at SS (ps)
# The figures of run 11's record were read from these files.
source flow/lib/common.tcl
load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    error "estimate_vs_route: $flow_dir/5_1_grt.odb holds no global routes"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set nets {}
set index 0
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind eq "CLOCK" || ($kind eq "SIGNAL" && [incr index] % 20 == 0)} {
        lappend nets [list [$net getName] [string tolower $kind] $net]
    }
}

proc wire_cap {name} {
    sta::redirect_string_begin
    set code [catch {report_net -digits 3 $name}]
    set text [sta::redirect_string_end]
    if {$code || ![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
        error "estimate_vs_route: no wire capacitance for net $name"
    }
    return $cap
}

proc late_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
            lappend times [$path arrival]
        }
    }
    $paths finish
    if {![llength $times]} {
        return ""
    }
    return [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
}

set pins [get_pins -of_objects [all_registers -clock clk_cu] -filter "is_clock==1"]
foreach mode {placement global_routing} {
    estimate_parasitics -$mode
    sta::worst_slack_cmd max
    set channel [open $::env(OUT)_cap_$mode.txt w]
    foreach entry $nets {
        lassign $entry name kind net
        set box [$net getTermBBox]
        set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
        puts $channel [format "%s %s %s %.2f" $name [wire_cap $name] $kind $hpwl]
    }
    close $channel
    set channel [open $::env(OUT)_arr_$mode.txt w]
    foreach pin $pins {
        set time [late_arrival $pin slow]
        if {$time eq ""} {
            error "estimate_vs_route: no clock arrival at [get_full_name $pin]"
        }
        puts $channel [format "%s %.2f" [get_full_name $pin] $time]
    }
    close $channel
}
