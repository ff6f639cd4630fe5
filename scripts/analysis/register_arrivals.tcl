# ----------------------------------------------------------------------------
# register_arrivals.tcl : late clock arrival of every clk_cu register at SS
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=stage.odb OUT=file [SCALE=1] [GRT=1]
#         openroad -exit -no_init scripts/analysis/register_arrivals.tcl
# Reads FLOW_DIR/ODB with the flow's views and constraints, on placement
# parasitics (the set-up's wire RC, or tree_wire_scale with SCALE=1) or on
# global-route parasitics with GRT=1, and writes one line a register clock
# pin of clk_cu to OUT: the pin, its late rising arrival at the slow corner
# in ps, and 1 for a port register (the first register after an input or
# the last before an output, as the tree stage counts them) or 0,
# tab-separated. scripts/analysis/arrival_shift.py sets these
# beside the sink arrivals of a sign-off timing run. The script fails if no
# register has an arrival.
source flow/lib/common.tcl
load_stage $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(SCALE)]} {
    scale_wire_rc $tree_wire_scale
}
if {[info exists ::env(GRT)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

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

# Registers on port paths: the first register after an input and the last
# before an output.
set ports [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
        dict set ports [get_full_name $cell] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
        dict set ports [get_full_name $cell] 1
    }
}

set out   [open $::env(OUT) w]
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_cu] -filter "is_clock==1"] {
    set time [late_arrival $pin slow]
    if {$time ne ""} {
        set port [dict exists $ports [get_full_name [get_cells -of_objects $pin]]]
        puts $out "[get_full_name $pin]\t$time\t$port"
        incr count
    }
}
close $out
if {$count == 0} {
    error "register_arrivals: no clk_cu register has an arrival"
}
puts "register_arrivals: $count registers written to $::env(OUT)"
