# ----------------------------------------------------------------------------
# tree_arrivals.tcl : clock arrival by clock gate, ungated tree and macro
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=stage.odb OUT=file [SCALE=1] [GRT=1]
#         openroad -exit -no_init scripts/analysis/tree_arrivals.tcl
# Reads FLOW_DIR/ODB with the flow's views and constraints on placement
# parasitics (the set-up's wire RC, or tree_wire_scale with SCALE=1), or on
# global-route parasitics with GRT=1, and writes one line a clock gate (its
# registers' count and mean, least and largest late arrival, and its clock
# pin's arrival), one for the registers under the trunk's last net that no
# gate clocks, and one a macro, at SS and FF, in ps.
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
set block [ord::get_db_block]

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

proc is_tree_cell {inst} {
    return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

# Register clock pins under a net, through tree cells, not through gates
proc registers_under {net} {
    set pins  {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[string match *DF* [[$inst getMaster] getName]]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc figures {pins corner} {
    set times {}
    foreach pin $pins {
        set time [late_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "tree_arrivals: no arrival at $corner"
    }
    return [format "n %5d mean %7.1f min %7.1f max %7.1f" [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set trunk ""
foreach net [$block getNets] {
    if {[regexp {^clk_cu_trunk_net_[0-9]+_regs$} [$net getName]]} {
        set trunk $net
    }
}
if {$trunk eq ""} {
    error "tree_arrivals: no ungated tree net clk_cu_trunk_net_N_regs"
}

set channel [open $::env(OUT) w]
foreach corner {slow fast} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [late_arrival [get_pins "[$inst getName]/CLK"] $corner]
        puts $channel [format "gate   %-52s %-5s %s clk %7.1f" [$inst getName] $corner \
            [figures [registers_under [[$inst findITerm GCLK] getNet]] $corner] $clock_pin]
    }
    puts $channel [format "tree   %-52s %-5s %s" [$trunk getName] $corner [figures [registers_under $trunk] $corner]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $channel [format "macro  %-52s %-5s %7.1f" [$inst getName] $corner \
                [late_arrival [get_pins "[$inst getName]/clk"] $corner]]
        }
    }
}
close $channel
