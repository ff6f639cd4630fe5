# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock hook-up and post-tree repair
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl
source flow/lib/scan.tcl
load_stage 3_place.odb
scale_wire_rc $tree_wire_scale

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $::setup::dont_use

# Tree and gate cells can land over a macro or in a full channel, a few
# rows further from free sites than the legaliser's default reach.
set legal_displacement {2000 200}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the fifteen macros a tree of their own, clocked
# apart from the registers that feed and capture them. Their clock pins are
# taken off before the build and hung on the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_clock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis gives one gate to each enable, and placement leaves it beside its
# enable logic, up to 230 um from registers that span up to 350 um of the
# long axis. The RTL's x1 gate cannot drive that (320 ps of slew at the slow
# corner), and one branch over such a span spreads its arrivals by 70 ps. A
# gate whose registers span more than gate_span is cloned, the registers are
# shared out among the clones by x, and every gate stands at the centroid of
# its own registers with the x4 drive in the clock buffers' flavour. The
# clones take the original's clock, enable and test enable, so the logic is
# unchanged. The enable nets that grow are repaired after the tree.
set gate_span    100.0
set gate_flavour [lindex [split [lindex $::setup::clock_buffers 0] _] end]
set gate_master  [[ord::get_db] findMaster ICGx4_ASAP7_75t_$gate_flavour]
set gate_report  [open $report_dir/cts_clock_gates.rpt w]
puts $gate_report [format "%-52s %6s %9s %9s %9s" gate sinks x_um y_um span_um]

proc place_at_centroid {inst sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::setup::clock_gate} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set keyed {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend keyed [list [lindex [centre [[$iterm getInst] getBBox]] 0] $iterm]
        }
    }
    set sinks  [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set xs     [lmap entry $keyed {lindex $entry 0}]
    set span   [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set copies [expr {max(1, int(ceil($span / $gate_span)))}]
    $inst swapMaster $gate_master

    # Registers are shared out by equal strips of x, not equal counts. On run
    # 08 equal counts left one response-data gate with 256 registers over
    # 179 um, which arrived 47 to 60 ps after the mean at SS.
    set x_min  [tcl::mathfunc::min {*}$xs]
    set strip  [expr {max(1.0, ($span * $dbu) / $copies)}]
    set groups {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend groups {}
    }
    foreach iterm $sinks {
        set x [lindex [centre [[$iterm getInst] getBBox]] 0]
        set index [expr {min($copies - 1, int(($x - $x_min) / $strip))}]
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
    }
    set groups [lsearch -all -inline -not -exact $groups {}]
    for {set copy 0} {$copy < [llength $groups]} {incr copy} {
        set group [lindex $groups $copy]
        set gate $inst
        if {$copy > 0} {
            set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone_$copy]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_clone_$copy]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set group_span [place_at_centroid $gate $group]
        lassign [$gate getLocation] x y
        puts $gate_report [format "%-52s %6d %9.1f %9.1f %9.1f" [$gate getName] [llength $group] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$group_span / $dbu}]]
    }
}
close $gate_report

# ----------------------------------------------------------------------------
# clk_cu trunk
# ----------------------------------------------------------------------------
# The port registers span the whole long axis, so clk_cu runs unbranched
# from its west pin to the block centre and the tree is balanced from there.
# The first buffer stands at the pin, so the port's driver sees no wire,
# and the builder leaves a trunk of buffers alone and starts at its last net.
set trunk_clock   clk_cu
set trunk_spacing 100.0
set trunk_master  [[ord::get_db] findMaster $::setup::clock_root_buffer]

set port_term [$block findBTerm $trunk_clock]
set port_net  [$port_term getNet]
set pin_box   [[lindex [$port_term getBPins] 0] getBBox]
set pin_x     [expr {double([$pin_box xMax]) / $dbu}]
set pin_y     [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set die       [$block getDieArea]
set centre_x  [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set stops     [expr {max(2, int(ceil(($centre_x - $pin_x) / $trunk_spacing)) + 1)}]

set trunk_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
    }
}
set previous $port_net
for {set stop 1} {$stop <= $stops} {incr stop} {
    set x    [expr {$pin_x + ($centre_x - $pin_x) * ($stop - 1) / ($stops - 1)}]
    set inst [odb::dbInst_create $block $trunk_master ${trunk_clock}_trunk_$stop]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block ${trunk_clock}_trunk_net_$stop]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set previous $net
}
foreach iterm $trunk_loads {
    $iterm disconnect
    $iterm connect $previous
}
puts "cts: $trunk_clock trunk of $stops buffers to x = [format %.1f $centre_x] um, [llength $trunk_loads] loads moved"

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Level balancing puts every clock gate at the same depth.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf                   $::setup::clock_root_buffer \
    -buf_list                   $::setup::clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock hook-up
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own, of the master and on the input net of
# the leaf buffer nearest its clock pin, so it sits at the depth of the
# registers around it. Its 25 fF pin would otherwise slow that leaf.
proc is_tree_cell {inst} {
    return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc tree_leaves {net_name} {
    set block  [ord::get_db_block]
    set leaves {}
    set queue  [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set flops 0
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
                incr flops
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trunk from the clock pin to the first branch point
proc trunk_report {port out_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [[$block findBTerm $port] getNet]
    set out   [open $out_file a]
    puts $out "trunk of $port"
    puts $out [format "  %-40s %-22s %9s %9s %7s" net driver x_um y_um loads]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set driver [net_driver $net]
        set place {- -}
        set master port
        if {$driver ne ""} {
            lassign [centre [[$driver getInst] getBBox]] x y
            set place [list [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]]
            set master [[[$driver getInst] getMaster] getName]
        }
        puts $out [format "  %-40s %-22s %9s %9s %7d" [$net getName] $master {*}$place [llength $loads]]
        if {[llength $loads] != 1 || ![is_tree_cell [[lindex $loads 0] getInst]]} {
            break
        }
        set next [net_driver_of [[lindex $loads 0] getInst]]
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    set die [$block getDieArea]
    puts $out [format "  die centre %.1f %.1f" [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
        [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
    close $out
}

proc net_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Nets of the ungated tree under a clock net
proc tree_nets {net_name} {
    set block [ord::get_db_block]
    set nets  {}
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# A macro's buffer hangs on the net that feeds the nearest leaf buffer or
# clock gate. Hung on register leaves alone (run 09's first tree), the
# macros took nets up to 112 um away, since the registers beside them are
# gated, and their clocks came 130 ps late at FF. Hold repair then put four
# delay cells on each write-data input, and those cost 173 ps of setup at SS.
# Beside a clock gate the macro is clocked a little ahead of the gated
# registers that feed it.
set hookup_report [open $report_dir/cts_macro_clocks.rpt w]
puts $hookup_report [format "%-40s %-24s %-44s %9s" macro "original net" "beside" "dist_um"]
set candidates [dict create]
foreach net_name [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 1}]] {
    set list {}
    foreach leaf [tree_leaves $net_name] {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set leaf_inst [$driver getInst]
        foreach input [$leaf_inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend list [list {*}[centre [$leaf_inst getBBox]] [$input getNet] $leaf_inst]
            }
        }
    }
    foreach net [tree_nets $net_name] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend list [list {*}[centre [$inst getBBox]] $net $inst]
            }
        }
    }
    dict set candidates $net_name $list
}

set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach candidate [dict get $candidates $net_name] {
        lassign $candidate x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer or clock gate under $net_name for [[$iterm getInst] getName]"
    }
    lassign $best x y parent beside
    set buffer_cell [lindex $::setup::clock_buffers end]
    set driver [net_driver $parent]
    if {$driver ne "" && [is_tree_cell [$driver getInst]]} {
        set buffer_cell [[[$driver getInst] getMaster] getName]
    }
    $iterm connect $parent
    set macro_name [[$iterm getInst] getName]
    set pin_name   [[$iterm getMTerm] getName]
    insert_buffer \
        -buffer_cell $buffer_cell \
        -load_pins   [get_pins $macro_name/$pin_name] \
        -location    [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_macro_$index \
        -net_name    clknet_macro_$index
    puts $hookup_report [format "%-40s %-24s %-44s %9.1f" $macro_name $net_name [$beside getName] \
        [expr {double($best_distance) / $dbu}]]
    incr index
}
close $hookup_report

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
write_db $flow_dir/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------
# After the builder and the macro hook-up, 29 clock nets of run 13's tree had
# a load over 60 um from their driver, up to 135 um, among them the net that
# fed the clock gate of the rf_data registers of staging pair 1 (118 um from
# the leaf buffer at the centre). Such a wire meets its estimate on the
# placement and not once routed: the rf_rd_data registers were 0.8 ps late
# on average after the tree, 47.1 ps on the global route and 41.8 ps at
# sign-off (118.0 ps at most). Each clock wire longer than clock_wire_reach
# is therefore buffered before the balance, so that the balance times the
# buffered tree. The resizer warns that a reach under 113 um costs wire
# delay on its estimates. On run 13's placement (run 15) the step buffered
# 44 nets with 66 buffers; after the tree the port registers stood within
# 36.1 ps (SS) and 27.1 ps (FF) of the mean against 76.2 and 61.8 ps, with
# 6,086 hold buffers against 7,035; after repair and the second route setup
# at SS was -227.3 ps against -324.4 ps (run 14), TNS -19.7 against -51.7
# ns, hold -5.4 and -37.8 ps against -26.7 and -62.2 ps, and the overflow
# 1,345 against 1,627. On the first global route the port registers still
# stood up to 98.5 ps from the mean (78.9 ps without).
set clock_wire_reach 50.0
repair_clock_nets -max_wire_length $clock_wire_reach
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------
# The builder makes one tree for the gates, one under each gate and one for
# the ungated registers, and balances them by its own delay estimates. On
# run 10's tree, timed on the same placement parasitics, the gated subtrees
# stood 542 to 628 ps from the clock pin at SS, the ungated registers 564 to
# 660 ps and the macros 513 to 659 ps, so that hold repair put about 4,000
# buffers on the write-data inputs of the macros (a 50 ps hold time) and the
# port registers missed the clock window. Timed here by the STA, each
# balance point gets a chain of clock buffers in front of it that brings the
# mean arrival of its registers up to a common target: every gate, every
# leaf buffer of the ungated tree, and every macro's clock buffer, the macros
# macro_lead ahead of the target, since they capture write data with a
# 50 ps hold time and launch the long read paths. The target is the
# balance_quantile of all register arrivals of the clock, so that the late
# end of the ungated tree is left as it is and the rest is raised to it.
set balance_clock    clk_cu
set balance_corner   slow
set balance_quantile 0.90
set balance_margin   6.0
set macro_lead       30.0
set delay_master     [lindex $::setup::clock_buffers 0]
set trunk_end        $previous

proc latest_arrival {pin corner} {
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

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins under a net, through tree cells and not through gates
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
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc mean_arrival {iterms corner} {
    set times {}
    foreach iterm $iterms {
        set time [latest_arrival [sta_pin $iterm] $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Balance points: {name load_iterm register_iterms offset}. The load is the
# pin in front of which the chain goes; a macro is timed at its clock pin.
proc balance_points {clock} {
    set block  [ord::get_db_block]
    set points {}
    set gated  [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks [registers_under [[$inst findITerm GCLK] getNet]]
        foreach iterm $sinks {
            dict set gated [$iterm getInst] 1
        }
        lappend points [list [$inst getName] [$inst findITerm CLK] $sinks 0.0]
    }
    foreach leaf [tree_leaves [$::trunk_end getName]_regs] {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set sinks {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        set leaf_inst [$driver getInst]
        foreach input [$leaf_inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend points [list [$leaf_inst getName] $input $sinks 0.0]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match clkbuf_macro_* [$inst getName]]} {
            continue
        }
        set macro_pin ""
        foreach iterm [[net_driver_of $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                set macro_pin $iterm
            }
        }
        if {$macro_pin eq ""} {
            error "cts: [$inst getName] drives no macro clock pin"
        }
        lappend points [list [$inst getName] [$inst findITerm A] [list $macro_pin] -$::macro_lead]
    }
    return $points
}

proc balance_target {clock corner quantile} {
    # Arrivals exist only once the timing graph is brought up to date.
    sta::worst_slack_cmd max
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set time [latest_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "cts: no clock arrival at the registers of $clock"
    }
    set times [lsort -real $times]
    return [lindex $times [expr {int($quantile * ([llength $times] - 1))}]]
}

set balance_report [open $report_dir/cts_balance.rpt w]
puts $balance_report [format "%-56s %5s %9s %9s %7s" point pass mean_ps target_ps added]

# The builder's own delay buffers (delaybuf_*) come out first where each
# drives one load, since the balance below replaces them with chains timed
# by the STA. On run 11's first balanced tree, four of them stood between
# the trunk and the ungated tree and put its registers 656 to 795 ps from
# the clock pin at SS, against 662 to 701 ps for the gated subtrees.
set unbuffered 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} {
        continue
    }
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    incr unbuffered
}
puts $balance_report "builder's delay buffers removed: $unbuffered"
puts "cts: $unbuffered delay buffers of the builder removed"

# A macro or a clock gate later than its target cannot be mended by a
# chain. Its clock buffer or the gate's clock pin moves up the tree instead,
# to the input net of the buffer that drives it, and the chains then close
# the rest. Run 10's tree had two staging and two record macros 60 to 75 ps
# late, and run 16b's tree the gate of the warp-state read data 62 ps late,
# which put its 64 port registers 57.5 ps after the mean. Each level is
# timed after the move, and the level kept is the one whose registers are
# least late, the latest of those that are not late at all: run 17's tree,
# lifted by an estimate that left out the wire from the upper driver, put
# the record write-data gate of channel (0, 0) 9 ps later than before the
# lift and 64 ps after the target. Late leaf buffers of the ungated tree
# stay where they are: lifted together on run 11's first tree, 31 leaves
# loaded their new parents so that they came 90 ps later than before.
proc timed_mean {sinks corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    return [mean_arrival $sinks $corner]
}

proc lift_rank {mean bound} {
    return [list [expr {max(0.0, $mean - $bound)}] [expr {-$mean}]]
}

proc rank_before {left right} {
    lassign $left late_left early_left
    lassign $right late_right early_right
    return [expr {$late_left < $late_right - 0.05 ||
                  (abs($late_left - $late_right) <= 0.05 && $early_left < $early_right)}]
}

# ----------------------------------------------------------------------------
# Input-port registers ahead of the mean
# ----------------------------------------------------------------------------
# An input is timed from the mean clock arrival with a minimum delay of 0,
# and the reference register of its input delay shares no common path
# credit with the capturing register, so the 5% OCV of the whole tree falls
# on input hold. On run 20a's tree the median input port endpoint missed
# hold at FF by 52 ps before repair, 17 ps of it from capturing registers
# later than the mean, and on run 20 hold repair placed 12,193 BUFx2 on the input
# paths. The chains of a port point therefore aim port_lead ahead of the
# mean register arrival at SS, and each port gate then moves up the tree to
# the level whose registers come nearest that bound, within the clock pin's
# slew limit. The port window of 46.9 ps leaves about 20 ps for the spread
# under a gate.
#
# A port point is a balance point at least half of whose registers capture
# data from an input port at their D pin, and none of which launches a path
# to an output. The scan ports and the reset inputs do not count.
proc input_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|rst_)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set captures [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict set captures [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
        }
    }
    return $captures
}

proc output_port_registers {} {
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set launches [dict create]
    foreach path [find_timing_paths -to $outputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            dict set launches [string map {\\ {}} [get_full_name $cell]] 1
        }
    }
    return $launches
}

proc is_port_point {sinks} {
    set captures 0
    foreach iterm $sinks {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[dict exists $::output_registers $name]} {
            return 0
        }
        if {[dict exists $::input_registers $name]} {
            incr captures
        }
    }
    return [expr {[llength $sinks] > 0 && 2 * $captures >= [llength $sinks]}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set input_registers  [input_port_registers]
set output_registers [output_port_registers]
set port_points {}
foreach point [balance_points $balance_clock] {
    if {[is_port_point [lindex $point 2]]} {
        lappend port_points [lindex $point 0]
    }
}
puts "cts: [dict size $input_registers] input-port registers, [dict size $output_registers] output-port registers, [llength $port_points] port points"
set port_lead 25.0

proc register_mean {clock corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set time [latest_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A late clock gate or macro clock buffer that the walk up its own branch
# leaves late is tried on the nearest nets of the ungated tree whose
# drivers' outputs arrive earlier than its clock pin, within the clock
# pin's slew limit. On run 22's tree u_streamer.u_rsp_gate_clone_1 hung
# under a delay buffer of the builder, 700.8 ps at SS against a port bound
# of 655.9 ps, with the level above it 70 um away at 83 ps of slew, and the
# write-data gate of scoreboard channel (0, 1) stood at 811.6 ps against a
# target of 683.6 ps, its level above at 98 ps; the tree's worst setup
# after its repair was -154.3 ps (-75.5 ps on run 21), hold repair placed
# 14,663 BUFx2 (12,004 on run 21) and the global route overflowed by 35
# beside the rf_rd_data and rf_wr_data ports. The nearest earlier nets
# brought the rsp gate's registers to 572 ps: such a net counts with the
# chain that brings them up to the bound.
set nearby_reach      60.0
set nearby_candidates 8

proc nearby_tree_nets {load clock reach before corner} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [centre [[$load getInst] getBBox]] x y
    set found {}
    foreach net [tree_nets [[[$block findBTerm $clock] getNet] getName]] {
        set driver [net_driver $net]
        if {$driver eq "" || $net eq [$load getNet]} {
            continue
        }
        set inst [$driver getInst]
        if {![is_tree_cell $inst] || [regexp "^(${clock}_trunk_|clkbuf_macro_)" [$inst getName]]} {
            continue
        }
        lassign [centre [$inst getBBox]] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance > $reach} {
            continue
        }
        set time [latest_arrival [sta_pin $driver] $corner]
        if {$time eq "" || $time >= $before} {
            continue
        }
        lappend found [list $distance $net]
    }
    set nets {}
    foreach entry [lsort -real -index 0 $found] {
        lappend nets [lindex $entry 1]
    }
    return $nets
}


estimate_parasitics -placement
set target [balance_target $balance_clock $balance_corner $balance_quantile]
set lift_slew_limit 80.0
set lifted 0
foreach point [balance_points $balance_clock] {
    lassign $point name load sinks offset
    set gate [string match ICG* [[[$load getInst] getMaster] getName]]
    if {![string match clkbuf_macro_* $name] && !$gate} {
        continue
    }
    set mean [mean_arrival $sinks $balance_corner]
    set bound [expr {$target + $offset}]
    if {$mean eq "" || $mean <= $bound + $balance_margin} {
        continue
    }
    set clock_pin [latest_arrival [sta_pin $load] $balance_corner]
    set start_net [$load getNet]
    set best_net  $start_net
    set best_mean $mean
    set best_rank [lift_rank $mean $bound]
    set moved_to  ""
    set levels    0
    set best_level 0
    set tried     {}
    set net       $start_net
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]] || [string match ${balance_clock}_trunk_* [[$driver getInst] getName]]} {
            break
        }
        set upper [[$driver getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
            break
        }
        set net [$upper getNet]
        incr levels
        $load disconnect
        $load connect $net
        set moved [timed_mean $sinks $balance_corner]
        if {$moved eq ""} {
            break
        }
        # A level whose net is too long for the clock pin's slew limit is
        # not taken, nor any above it. On run 20's tree the record
        # write-data gate of channel (0, 1), lifted eight levels to the
        # trunk's last net, saw 307.6 ps of slew at SS, and its registers
        # stood up to 123 ps after the mean.
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$slew > $lift_slew_limit} {
            lappend tried "[format %.1f $moved] at [format %.0f $slew] ps slew"
            break
        }
        lappend tried [format %.1f $moved]
        set rank [lift_rank $moved $bound]
        if {[rank_before $rank $best_rank]} {
            set best_net   $net
            set best_mean  $moved
            set best_rank  $rank
            set best_level $levels
        }
        if {$moved < $bound - 2.0 * $balance_margin} {
            break
        }
    }
    if {[lindex $best_rank 0] > $balance_margin} {
        set nearby [nearby_tree_nets $load $balance_clock $nearby_reach $clock_pin $balance_corner]
        foreach net [lrange $nearby 0 [expr {$nearby_candidates - 1}]] {
            $load disconnect
            $load connect $net
            set moved [timed_mean $sinks $balance_corner]
            if {$moved eq ""} {
                continue
            }
            set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
            lappend tried "[$net getName] [format %.1f $moved] at [format %.0f $slew] ps slew"
            set rank [lift_rank $moved $bound]
            if {$slew <= $lift_slew_limit && [rank_before $rank $best_rank]} {
                set best_net  $net
                set best_mean $moved
                set best_rank $rank
                set moved_to  [$net getName]
            }
        }
    }
    if {[$load getNet] ne $best_net} {
        $load disconnect
        $load connect $best_net
        timed_mean $sinks $balance_corner
    }
    set how "$best_level up"
    if {$moved_to ne ""} {
        set how "to $moved_to"
    }
    if {$best_level > 0 || $moved_to ne ""} {
        incr lifted
    }
    puts $balance_report [format "%-56s %5s %9.1f %9.1f %7s" $name lift $mean $bound \
        "$how, [format %.1f $best_mean] (tried: [join $tried {, }])"]
}
puts "cts: $lifted late macro clock buffers and clock gates moved up the tree"
# The first pass counts a buffer of the chain at first_unit ps, more than it
# adds at SS, so that no point overshoots; the second takes the delay per
# buffer from the first pass's chains.
set added_total 0
set first_unit  30.0
set unit_delay  $first_unit
set first_pass  [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set target [balance_target $balance_clock $balance_corner $balance_quantile]
    set points [balance_points $balance_clock]
    if {$pass == 2} {
        set units {}
        foreach point $points {
            lassign $point name load sinks offset
            if {[dict exists $first_pass $name] && [lindex [dict get $first_pass $name] 1] > 0} {
                lassign [dict get $first_pass $name] before count
                set mean [mean_arrival $sinks $balance_corner]
                lappend units [expr {($mean - $before) / $count}]
            }
        }
        if {[llength $units]} {
            set unit_delay [lindex [lsort -real $units] [expr {[llength $units] / 2}]]
        }
        if {$unit_delay < 5.0} {
            error "cts: balance buffers add [format %.1f $unit_delay] ps each, too little to balance with"
        }
    }
    set pass_mean [register_mean $balance_clock $balance_corner]
    puts "cts: balance pass $pass, target [format %.1f $target] ps at $balance_corner, register mean [format %.1f $pass_mean] ps, [format %.1f $unit_delay] ps a buffer"
    foreach point $points {
        lassign $point name load sinks offset
        set mean [mean_arrival $sinks $balance_corner]
        if {$mean eq ""} {
            continue
        }
        set short [expr {$target + $offset - $mean}]
        if {[lsearch -exact $port_points $name] >= 0} {
            set short [expr {$pass_mean - $port_lead - $mean}]
        }
        set count 0
        if {$short > $balance_margin} {
            set count [expr {int($pass == 1 ? floor($short / $unit_delay) : round($short / $unit_delay))}]
        }
        if {$count > 0} {
            lassign [centre [[$load getInst] getBBox]] x y
            for {set index 0} {$index < $count} {incr index} {
                set buffer_name clkbal_[incr added_total]
                insert_buffer \
                    -buffer_cell $delay_master \
                    -load_pins   [sta_pin $load] \
                    -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $buffer_name \
                    -net_name    ${buffer_name}_net
            }
        }
        dict set first_pass $name [list $mean $count]
        puts $balance_report [format "%-56s %5d %9.1f %9.1f %7d" $name $pass $mean [expr {$target + $offset}] $count]
    }
    set_placement_padding -global -left $place_pad -right $place_pad
    detailed_placement -max_displacement $legal_displacement
}

# Port gates up the tree
estimate_parasitics -placement
set register_mean_before [register_mean $balance_clock $balance_corner]
set port_lifted  0
set port_chained 0
foreach point [balance_points $balance_clock] {
    lassign $point name load sinks offset
    set gate [string match ICG* [[[$load getInst] getMaster] getName]]
    if {!$gate || ![is_port_point $sinks]} {
        continue
    }
    set mean [mean_arrival $sinks $balance_corner]
    set bound [expr {$register_mean_before - $port_lead}]
    set clock_pin  [latest_arrival [sta_pin $load] $balance_corner]
    set start_net  [$load getNet]
    set best_net   $start_net
    set best_mean  $mean
    set best_level 0
    set levels     0
    set tried      {}
    set net        $best_net
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]] || [string match ${balance_clock}_trunk_* [[$driver getInst] getName]]} {
            break
        }
        set upper [[$driver getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
            break
        }
        set net [$upper getNet]
        incr levels
        $load disconnect
        $load connect $net
        set moved [timed_mean $sinks $balance_corner]
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$moved eq "" || $slew > $lift_slew_limit} {
            lappend tried "[format %.1f $moved] at [format %.0f $slew] ps slew"
            break
        }
        lappend tried [format %.1f $moved]
        if {abs($moved - $bound) < abs($best_mean - $bound)} {
            set best_net   $net
            set best_mean  $moved
            set best_level $levels
        }
        if {$moved < $bound} {
            break
        }
    }
    set moved_to   ""
    set best_count 0
    if {$best_mean > $bound + $balance_margin} {
        set nearby [nearby_tree_nets $load $balance_clock $nearby_reach $clock_pin $balance_corner]
        foreach net [lrange $nearby 0 [expr {$nearby_candidates - 1}]] {
            $load disconnect
            $load connect $net
            set moved [timed_mean $sinks $balance_corner]
            if {$moved eq ""} {
                continue
            }
            set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
            set count 0
            if {$moved < $bound} {
                set count [expr {int(round(($bound - $moved) / $unit_delay))}]
            }
            set expected [expr {$moved + $count * $unit_delay}]
            lappend tried "[$net getName] [format %.1f $moved] at [format %.0f $slew] ps slew"
            if {$slew <= $lift_slew_limit && abs($expected - $bound) < abs($best_mean - $bound)} {
                set best_net   $net
                set best_mean  $expected
                set best_count $count
                set moved_to   [$net getName]
            }
        }
    }
    if {[$load getNet] ne $best_net} {
        $load disconnect
        $load connect $best_net
        timed_mean $sinks $balance_corner
    }
    # A nearer net that comes early gets a chain of its own up to the bound.
    if {$moved_to ne "" && $best_count > 0} {
        lassign [centre [[$load getInst] getBBox]] x y
        for {set index 0} {$index < $best_count} {incr index} {
            set buffer_name clkbal_[incr added_total]
            insert_buffer \
                -buffer_cell $delay_master \
                -load_pins   [sta_pin $load] \
                -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $buffer_name \
                -net_name    ${buffer_name}_net
        }
        incr port_chained $best_count
        set best_mean [timed_mean $sinks $balance_corner]
    }
    if {$best_level > 0 || $moved_to ne ""} {
        incr port_lifted
    }
    set how "$best_level up"
    if {$moved_to ne ""} {
        set how "to $moved_to"
    }
    puts $balance_report [format "%-56s %5s %9.1f %9.1f %7s" $name port $mean $bound \
        "$how, [format %.1f $best_mean] (tried: [join $tried {, }])"]
}
puts "cts: $port_lifted input-port clock gates moved up the tree, $port_chained chain buffers in front of moved gates"
if {$port_chained > 0} {
    set_placement_padding -global -left $place_pad -right $place_pad
    detailed_placement -max_displacement $legal_displacement
}

estimate_parasitics -placement
set target [balance_target $balance_clock $balance_corner $balance_quantile]
puts $balance_report [format "balance buffers %d, target after %.1f ps" $added_total $target]
close $balance_report
puts "cts: $added_total balance buffers"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Each chain keeps its flops and ends, and its units are stitched again by
# leaf net. On run 11's balanced tree no scan hop under one leaf failed hold
# at the tree margin, against 3,443 of the 8,123 hops between leaves; so
# stitched, 839 of 2,090 did, for 20% more scan wire.
restitch_by_leaf $report_dir/scan_chains.txt $report_dir/scan_chains_cts.txt
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which the balance moved.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_db $flow_dir/4_2_cts_balanced.odb

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
# Clock arrival at a register pin, midway between its early and late edge at
# one corner, in ps.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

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

# Registers on port paths: the first register after an input and the last
# before an output.
proc port_registers {} {
    set names {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne ""} {
            lappend names [get_full_name $cell]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            lappend names [get_full_name $cell]
        }
    }
    return [lsort -unique $names]
}

proc clock_figures {tag} {
    global report_dir
    sta::worst_slack_cmd max
    set out [open $report_dir/cts_$tag.rpt w]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    puts $out [format "%-8s %-6s %8s %8s %8s %8s %10s %10s" clock corner regs min mean max port_regs port_dev]
    foreach clock {clk_cu clk_fe} {
        set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
        foreach corner {slow fast} {
            set all {}
            set port_times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                if {$time eq ""} {
                    continue
                }
                lappend all $time
                if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port_times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set deviation 0.0
            foreach time $port_times {
                set deviation [expr {max($deviation, abs($time - $mean))}]
            }
            puts $out [format "%-8s %-6s %8d %8.1f %8.1f %8.1f %10d %10.1f" $clock $corner [llength $all] \
                [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] [llength $port_times] $deviation]
        }
    }
    puts $out ""
    foreach corner {slow fast} {
        puts $out [format "%-6s setup_wns %8s  hold_wns %8s  setup_tns %10.1f" $corner \
            [worst_slack_at $corner max] [worst_slack_at $corner min] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]]
    }
    close $out
    report_clock_skew -setup -digits 1 >> $report_dir/cts_$tag.rpt
    report_clock_latency -digits 1 >> $report_dir/cts_$tag.rpt
}
clock_figures pre_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Electrical repair first, for the enable nets of the moved clock gates.
repair_design
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::setup::margin(cts,setup) -repair_tns 100 -max_passes 1000 -verbose

# Hold repair uses the set-up's hold buffers alone.
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {$name ni $::setup::hold_buffers && $name ni $::setup::dont_use} {
        lappend other_buffers $name
    }
}
set other_buffers [lsort -unique $other_buffers]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $::setup::margin(cts,hold) -max_buffer_percent 20 -verbose
unset_dont_use $other_buffers
set_dont_use $::setup::dont_use

detailed_placement -max_displacement $legal_displacement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
clock_figures post_repair
report_cts -out_file $report_dir/cts_tree.rpt
file delete $report_dir/cts_trunk.rpt
foreach clock {clk_cu clk_fe} {
    trunk_report $clock $report_dir/cts_trunk.rpt
}
report_design_area
