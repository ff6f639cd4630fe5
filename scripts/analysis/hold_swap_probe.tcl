# ----------------------------------------------------------------------------
# hold_swap_probe.tcl : the ECO's hold swaps on a globally routed database
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=5_1_grt.odb [MARGIN=ps] \
#         openroad -threads 4 -exit -no_init scripts/analysis/hold_swap_probe.tcl
# Outside make and CI. Reads a globally routed database on global-route
# parasitics and runs the hold-swap step of flow/sukkur_pre/eco.tcl as that
# file has it (the same candidates, rounds and take-back for setup at SS),
# with the hold margin MARGIN (default: the detailed-route margin of the
# set-up) and the setup margin of the detailed route. Hold at the stage's
# own margin is already met at global route, so a larger MARGIN shows what
# the step can add and which short paths hold no LVT or SLVT cell. It
# prints the slack after each round and the counts (lines "T ...") and the
# worst hold path at FF after the step, and writes no database.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl
set ::clock_tree_built 1
proc stamp {msg} { puts "T [clock format [clock seconds] -format %H:%M:%S] $msg" }
proc ws {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "hold_swap_probe: no $side path at $corner" }
    return $worst
}
proc figs {label} {
    stamp [format "%-14s setup_slow %7.1f hold_slow %7.1f hold_fast %7.1f" $label \
        [ws slow max] [ws slow min] [ws fast min]]
}
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
set_dont_use $::setup::dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
estimate_parasitics -global_routing
set hold_margin  [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : $::setup::margin(drt,hold)}]
set setup_margin $::setup::margin(drt,setup)
stamp "hold margin $hold_margin setup margin $setup_margin"
figs before

# As in eco.tcl
proc is_hold_swap_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} { return 0 }
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour]} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAP|FILL|DECAP)} $base]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return [expr {[[ord::get_db] findMaster ${base}_ASAP7_75t_R] ne "NULL"}]
}
proc path_instances {path} {
    set insts {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { lappend insts [sta::sta_to_db_inst $cell] }
    }
    return [lsort -unique $insts]
}
set hold_swapped [dict create]
set hold_barred  [dict create]
set taken_back 0
for {set round 1} {$round <= 8} {incr round} {
    set swaps 0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $hold_margin] {
            foreach inst [path_instances $path] {
                set name [$inst getName]
                if {[dict exists $hold_swapped $name] || [dict exists $hold_barred $name] ||
                    ![is_hold_swap_candidate $inst]} { continue }
                regexp {^(.+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base flavour
                dict set hold_swapped $name [list $inst [[$inst getMaster] getName]]
                if {![$inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]]} {
                    error "hold_swap_probe: $name cannot take ${base}_ASAP7_75t_R"
                }
                incr swaps
            }
        }
    }
    stamp "round $round swaps $swaps"
    if {$swaps == 0} { break }
    estimate_parasitics -global_routing
    for {set check 1} {$check <= 20} {incr check} {
        set taken 0
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach inst [path_instances $path] {
                set name [$inst getName]
                if {[dict exists $hold_swapped $name]} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $hold_swapped $name] 1]]
                    dict unset hold_swapped $name
                    dict set hold_barred $name 1
                    incr taken
                }
            }
        }
        incr taken_back $taken
        if {$taken == 0} { break }
        estimate_parasitics -global_routing
        if {$check == 20} { error "hold_swap_probe: swaps still on failing setup paths" }
    }
    figs "round $round"
}
stamp "hold swaps kept [dict size $hold_swapped] taken back for setup $taken_back"
figs after
set ends 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] { incr ends }
stamp "endpoints short of the hold margin at FF after the step: $ends"
report_checks -path_delay min -scenes fast -format full
