# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------
# ECO_SPEF_DIR may name a folder of sign-off parasitics (CORNER.spef); else
# the routed nets are extracted here with the platform's OpenRCX rules.
#
# The stage has two parts. Threshold swaps come first, for setup and then
# for hold: a cell that changes only its threshold flavour keeps its
# outline and its pins, so the routed wires stand as they are. The routed
# repair follows unless ECO_REROUTE=0 (eco_reroute below): clock drivers
# sized for slew, the port registers' window measured, sizing for setup,
# hold buffers, legalisation, and a route of the nets that lost their wires
# and of the nets of the violations that the detailed route left.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl

# The routed repair is on by default; ECO_REROUTE=0 keeps the threshold
# swaps alone. On run 19's clean route it placed 16 hold buffers, rerouted
# 35 nets, and its detailed route ended with no violation after 4 passes,
# with setup at SS +23.6 ps, hold at SS +28.5 ps and at FF +2.5 ps on the
# new route's extraction, against -5.9 ps at FF before (run 19g, 38
# minutes). Before the extraction left this session it read 2.3 million
# violations on the same route (runs 19b to 19f).
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : 1}]

set ::clock_tree_built 1
read_db $flow_dir/5_route.odb
load_layer_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $::setup::dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $report_dir/eco.rpt
file delete $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# With again set, the extraction of this session is read once more, which
# serves while only threshold flavours change, since the wires stay. After
# swaps and master changes the session's own timing was not that of the
# written database: on run 13 it read -204.7 ps of setup at SS and -61.6
# ps of hold at FF after the hold guard, and the written database read
# -218.0 and -34.9 ps with the same extraction in a new session. So the
# extraction is read again after each change of masters.
proc read_parasitics {{again 0}} {
    global flow_dir platform_dir
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        foreach corner {slow fast} {
            set candidates [glob -nocomplain $::env(ECO_SPEF_DIR)/*[string map {slow SS fast FF} $corner]*.spef]
            if {[llength $candidates] != 1} {
                error "eco: one $corner SPEF expected in $::env(ECO_SPEF_DIR), found [llength $candidates]"
            }
            read_spef -corner $corner [lindex $candidates 0]
            set ::env(ECO_SPEF_[string toupper $corner]) [file normalize [lindex $candidates 0]]
        }
        return "sign-off SPEF"
    }
    # The extraction runs in a session of its own (eco_extract.tcl): after
    # extract_parasitics the session's routed wires read as 2.3 million
    # violations to the detailed router, in that session and in a database
    # written from it (runs 19b to 19f).
    if {!$again} {
        set ::env(FLOW_DIR) $flow_dir
        exec openroad -threads $::threads -exit -no_init $::block_dir/eco_extract.tcl >@ stdout 2>@ stderr
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco.spef
        set ::env(ECO_SPEF_[string toupper $corner]) [file normalize $flow_dir/eco.spef]
    }
    return "OpenRCX"
}

proc slack_figures {label} {
    global out
    set channel [open $out a]
    puts $channel [format "%-12s setup_wns_slow %8.1f  hold_wns_slow %8.1f  hold_wns_fast %8.1f  setup_tns %10.1f" \
        $label [worst_slack_at slow max] [worst_slack_at slow min] [worst_slack_at fast min] \
        [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    close $channel
}

# Worst slack over every path group, not that of the first group
proc worst_slack_at {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no $side path at $corner"
    }
    return $worst
}

# Repair swaps masters, and the global router's database callback then
# marks the nets of each swapped cell for a new route. With the stored
# global routes not loaded, that crashed the session on run 12's route
# (signal 11 in grt::GlobalRouter::addDirtyNet at the first threshold swap).
# So they are loaded first; the parasitics read next replace their estimates.
estimate_parasitics -global_routing
set source [read_parasitics]
puts "eco: parasitics from $source"

# The SDC is read once the parasitics are, and they are read again after it,
# as the sign-off timing script does: at_mean_arrival picks the register
# that the port budgets count from when the SDC is read, and on a database
# without parasitics it picks by cell delays alone. Run 13's ECO database
# read so gave setup at SS -205.6 ps against -218.0 ps.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics 1
slack_figures before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Every instance with master and place, to find the nets whose pins change.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The master of the same cell in another threshold flavour
proc flavour_base {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

# Every instance whose master differs from the snapshot's
proc changed_masters {} {
    global block before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc restore_master {inst} {
    global before
    set master [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "eco: [$inst getName] cannot take its master back"
    }
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Setup is mended first by threshold swaps alone, which leave outlines, pins
# and wires as they are. Pin swaps are left out: they move nets between pins
# of an unchanged cell, whose wires would then join the wrong pins.
remove_fillers
repair_timing -setup -sequence vt_swap -setup_margin $::setup::margin(drt,setup) -repair_tns 100 \
    -max_passes 1000 -skip_pin_swap -skip_size_down -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -verbose

read_parasitics 1
slack_figures "swapped"

# Any other change is taken back, so that no wire has to move.
set undone 0
foreach inst [changed_masters] {
    if {[flavour_base [[$inst getMaster] getName]] ne [flavour_base [lindex [dict get $before [$inst getName]] 0]]} {
        restore_master $inst
        incr undone
    }
}
read_parasitics 1

# A faster flavour also shortens the short paths through the cell. On run
# 12's route the swaps took setup at SS from -218.5 to -190.3 ps on
# global-route parasitics and hold at SS from -12.8 to -59.0 ps. A swap on
# a path that misses hold at either corner is taken back, and the paths are
# timed again until no swapped cell lies on one.
set held 0
for {set round 1} {$round <= 20} {incr round} {
    set swapped [dict create]
    foreach inst [changed_masters] {
        dict set swapped [$inst getName] $inst
    }
    set taken 0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                # The database's name: the timer's drops the escapes before
                # brackets, so a swapped register was not found by it on
                # run 13 and hold at FF went from -34.9 to -61.6 ps.
                set name [[sta::sta_to_db_inst $cell] getName]
                if {[dict exists $swapped $name]} {
                    restore_master [dict get $swapped $name]
                    dict unset swapped $name
                    incr taken
                }
            }
        }
    }
    incr held $taken
    if {$taken == 0} {
        break
    }
    read_parasitics 1
    if {$round == 20} {
        error "eco: swaps still on failing hold paths after $round rounds"
    }
}
set kept [llength [changed_masters]]
set channel [open $out a]
puts $channel [format "%-24s %8d" "threshold swaps kept" $kept]
puts $channel [format "%-24s %8d" "taken back for hold" $held]
puts $channel [format "%-24s %8d" "other changes undone" $undone]
close $channel
slack_figures "after swaps"

# ----------------------------------------------------------------------------
# Threshold swaps for hold
# ----------------------------------------------------------------------------
# A slower flavour lengthens the short paths through a cell, in the same
# outline and pins, so hold is mended first by swaps to RVT, the slowest
# flavour, of the LVT and SLVT logic cells on each path that misses hold
# at either corner by the stage's margin. Registers, clock gates, macros
# and the cells that drive a clock net keep their flavour. A swap that
# leaves a path short of the setup margin at SS is taken back and not
# tried again. Only what the swaps leave gets hold buffers below, whose
# placement and route the rest of the routed repair has to find room for.
proc is_hold_swap_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        return 0
    }
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAP|FILL|DECAP)} $base]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster ${base}_ASAP7_75t_R] ne "NULL"}]
}

proc path_instances {path} {
    set insts {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            lappend insts [sta::sta_to_db_inst $cell]
        }
    }
    return [lsort -unique $insts]
}

set hold_swapped [dict create]
set hold_barred  [dict create]
set hold_swaps_taken_back 0
for {set round 1} {$round <= 8} {incr round} {
    set swaps 0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::setup::margin(drt,hold)] {
            foreach inst [path_instances $path] {
                set name [$inst getName]
                if {[dict exists $hold_swapped $name] || [dict exists $hold_barred $name] ||
                    ![is_hold_swap_candidate $inst]} {
                    continue
                }
                regexp {^(.+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base flavour
                dict set hold_swapped $name [list $inst [[$inst getMaster] getName]]
                if {![$inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]]} {
                    error "eco: $name cannot take ${base}_ASAP7_75t_R"
                }
                incr swaps
            }
        }
    }
    if {$swaps == 0} {
        break
    }
    read_parasitics 1
    # Setup at SS: a hold swap on a path short of the setup margin goes back.
    for {set check 1} {$check <= 20} {incr check} {
        set taken 0
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::setup::margin(drt,setup)] {
            foreach inst [path_instances $path] {
                set name [$inst getName]
                if {[dict exists $hold_swapped $name]} {
                    set master [[ord::get_db] findMaster [lindex [dict get $hold_swapped $name] 1]]
                    if {![$inst swapMaster $master]} {
                        error "eco: $name cannot take its master back"
                    }
                    dict unset hold_swapped $name
                    dict set hold_barred $name 1
                    incr taken
                }
            }
        }
        incr hold_swaps_taken_back $taken
        if {$taken == 0} {
            break
        }
        read_parasitics 1
        if {$check == 20} {
            error "eco: hold swaps still on failing setup paths after $check rounds"
        }
    }
    slack_figures "hold swap $round"
}
set channel [open $out a]
puts $channel [format "%-24s %8d" "hold swaps kept" [dict size $hold_swapped]]
puts $channel [format "%-24s %8d" "taken back for setup" $hold_swaps_taken_back]
close $channel
slack_figures "hold swaps"

# The swaps are written into the routed database in a session of its own
# (eco_apply.tcl), which swaps the masters alone. In this session the
# repair has the global router's database callback: it marks the nets of
# each swapped cell for a new route and takes their detailed wires away.
# Written from here, run 13's database had 3,564 nets without wires, and
# sign-off found them without parasitics.
if {!$eco_reroute} {
    set channel [open $report_dir/eco_swaps.txt w]
    foreach inst [changed_masters] {
        puts $channel [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $channel
    set ::env(FLOW_DIR) $flow_dir
    exec openroad -threads $threads -exit -no_init $block_dir/eco_apply.tcl >@ stdout 2>@ stderr
    exit
}

# The routed repair starts from the swapped design.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Setup is mended by sizing, threshold swaps and pin swaps alone. The moves
# that make or remove nets estimate them from the global routes, which on a
# routed database need not reach every pin. On run 08's route rebuffering
# stopped the ECO (RSZ-0074, found route to 1 pins, expected 2), and after
# two clones the slack fell from -498 to -1,027 ps and the session crashed.
# Pin swaps are left out, because the nets that they move are not found
# below: the cell keeps its master and place.
# The global router follows the repair, so that only the nets that it
# changes get new guides (global_route -end_incremental below).
set_layer_adjustments
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The tree is built on placement estimates. On run 19's route 18 register
# clock pins stood over the 60 ps sign-off limit at TT (69.9 ps at most),
# and a macro clock buffer's input took 155 ps at SS. The driver of every
# clock net with a pin over clock_slew_target at SS therefore takes the
# next size of its kind, in up to three rounds, ahead of the setup and hold
# repair, which then time the new clocks.
set clock_slew_target 65.0
set clock_next_size   {BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
                       BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
                       ICGx4 ICGx5}
set clock_log [open $report_dir/eco_clock_slew.txt w]
puts $clock_log [format "%-6s %-48s %9s %-24s %-24s" round driver slew_ps from to]
set clock_upsized 0
set clock_left    0
for {set round 1} {$round <= 3} {incr round} {
    set clock_left 0
    set swaps {}
    foreach net [get_nets -hierarchical *] {
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $clock_slew_target} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            incr clock_left
            continue
        }
        set cell   [get_cells -of_objects $driver]
        set inst   [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] ||
            ![dict exists $clock_next_size $base]} {
            puts $clock_log [format "%-6d %-48s %9.1f %-24s %-24s" $round [$inst getName] $worst $master "none"]
            incr clock_left
            continue
        }
        set next [[ord::get_db] findMaster [dict get $clock_next_size $base]_ASAP7_75t_$flavour]
        if {$next eq "NULL"} {
            error "eco: no [dict get $clock_next_size $base] in flavour $flavour"
        }
        lappend swaps [list $cell $inst $next $worst]
    }
    foreach swap $swaps {
        lassign $swap cell inst next worst
        puts $clock_log [format "%-6d %-48s %9.1f %-24s %-24s" $round [$inst getName] $worst \
            [[$inst getMaster] getName] [$next getName]]
        replace_cell $cell [$next getName]
        incr clock_upsized
    }
    if {![llength $swaps]} {
        break
    }
    read_parasitics 1
}
close $clock_log
set channel [open $out a]
puts $channel [format "%-24s %8d" "clock drivers upsized" $clock_upsized]
puts $channel [format "%-24s %8d" "clock nets left over" $clock_left]
close $channel
slack_figures "clock slew"

# ----------------------------------------------------------------------------
# Port window
# ----------------------------------------------------------------------------
# The port registers' distance from the mean clock arrival is measured on
# the route's extraction and written to reports/eco.rpt (port_window.tcl).
# The step adds no chains (eco_port_rounds 0): on run 23's route 64 buffers
# in 63 chains took the port registers from 69.3 ps ahead of the mean at SS
# to 42.7 ps ahead, the 368 hold buffers that they called for went behind
# the rf_ data pins of slice 0, and the ECO's route of the changed nets did
# not converge there. ECO_PORT_ROUNDS and ECO_PORT_MARGIN set the rounds
# and the margin for a probe outside make.
set eco_port_rounds [expr {[info exists ::env(ECO_PORT_ROUNDS)] ? $::env(ECO_PORT_ROUNDS) : 0}]
set port_rounds     $eco_port_rounds
if {[info exists ::env(ECO_PORT_MARGIN)]} {
    set port_window_margin $::env(ECO_PORT_MARGIN)
}
set port_report     $out
set port_window_log $report_dir/eco_port_window.txt
source $block_dir/port_window.tcl
slack_figures "port window"

repair_timing -setup -setup_margin $::setup::margin(drt,setup) -repair_tns 100 \
    -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Hold buffers for what the threshold swaps leave, unless ECO_HOLD_BUFFERS=0,
# which keeps the routed repair to the clock drivers, the setup sizing and
# the nets of the route's violations.
set eco_hold_buffers [expr {[info exists ::env(ECO_HOLD_BUFFERS)] ? $::env(ECO_HOLD_BUFFERS) : 1}]
set patched 0
if {$eco_hold_buffers} {
    set other_buffers {}
    foreach cell [get_lib_cells */BUF*] {
        set name [get_name $cell]
        if {$name ni $::setup::hold_buffers && $name ni $::setup::dont_use} {
            lappend other_buffers $name
        }
    }
    set other_buffers [lsort -unique $other_buffers]
    set_dont_use $other_buffers
    if {[catch {repair_timing -hold -hold_margin $::setup::margin(drt,hold) \
                    -max_buffer_percent $eco_hold_buffer_percent -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "eco: hold repair stopped at its buffer bound"
    }

    # Hold endpoints that repair_timing leaves get a buffer in front of the pin.
    set hold_buffer [lindex $::setup::hold_buffers end]
    set patched 0
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -slack_max 0] {
        set pin  [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
            continue
        }
        set net  [get_nets -of_objects $pin]
        set load [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        insert_buffer \
            -buffer_cell $hold_buffer \
            -net         [get_full_name $net] \
            -load_pins   $pin \
            -location    [list [expr {double([$load xMin]) / $dbu}] [expr {double([$load yMin]) / $dbu}]] \
            -buffer_name eco_hold_$patched \
            -net_name    eco_hold_net_$patched
        incr patched
    }
    unset_dont_use $other_buffers
    set_dont_use $::setup::dont_use
    puts "eco: $patched hold endpoints patched by insert_buffer"
} else {
    puts "eco: no hold buffers (ECO_HOLD_BUFFERS=0)"
}

# Only new and resized cells move in legalisation.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
# Every other cell is locked, so a new cell may have to go a few rows
# further than the legaliser's default reach. On run 08's route 200 hold
# buffers found no site within it (DPL-0036).
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement {2000 200}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# A net whose pins were added, resized or moved loses its detailed wires, so
# the router builds it again from the incremental guides.
set touched [dict create]
set changed 0
set added   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    if {![dict exists $before $name]} {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name data} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}

# The nets of the violations that the detailed route left lose their wires
# too, and are routed again from their guides with the repair's nets. The
# count is the route stage's own line in its log, and the nets come from
# its violation report; a count without a report, or a report that names
# another count, stops the stage.
proc route_violation_nets {} {
    global flow_dir report_dir
    set log $flow_dir/logs/detailed_route.log
    if {![file exists $log]} {
        error "eco: $log not found"
    }
    set channel [open $log r]
    set count ""
    foreach line [split [read $channel] \n] {
        regexp {^route: (\d+) violations after detailed routing} $line -> count
    }
    close $channel
    if {$count eq ""} {
        error "eco: no violation count in $log"
    }
    if {$count == 0} {
        return {}
    }
    set report $report_dir/drt_violations.rpt
    if {![file exists $report]} {
        error "eco: the route left $count violations and $report is missing"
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
    if {$found != $count} {
        error "eco: $report lists $found violations, the route's log $count"
    }
    return [lsort -unique $names]
}
set violation_nets 0
foreach name [route_violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: net $name of a route violation not found"
    }
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr violation_nets
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $out a]
puts $channel [format "%-24s %8d" "instances changed" $changed]
puts $channel [format "%-24s %8d" "instances removed" $removed]
puts $channel [format "%-24s %8d" "instances added" $added]
puts $channel [format "%-24s %8d" "hold patches" $patched]
puts $channel [format "%-24s %8d" "route violation nets" $violation_nets]
puts $channel [format "%-24s %8d" "nets rerouted" [dict size $touched]]
close $channel

# Only the nets that lost their wires are routed globally, by the
# incremental router started before the repair. With a whole-design global
# route after grt::clear_route_guides in its place, the detailed router
# read 2,305,916 violations half-way through its first pass on run 19's
# clean route (16 new hold buffers, 35 nets without wires), at 46 GB, and
# was stopped; on run 12's
# route, with 3,321 to 5,115 such nets, the incremental router had stayed in
# its maze stage for 25 to 52 minutes.
tee -file $report_dir/eco_grt.log [list global_route -end_incremental \
    -congestion_report_file $report_dir/eco_congestion.rpt -verbose]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The detailed route runs in a session of its own (eco_route.tcl), which
# the make step starts on the database written here once this session has
# ended. Started from this session, it ran beside this session's memory and
# was killed at 35.8 GB, 30% into its first pass on run 23's route.
write_db $flow_dir/5_2_eco.odb
exit
