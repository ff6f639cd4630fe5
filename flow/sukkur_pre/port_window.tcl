# ----------------------------------------------------------------------------
# port_window.tcl : port registers brought into the window of the mean
# ----------------------------------------------------------------------------
# Sourced by the ECO (eco.tcl), and on run 24 by the repair at global
# route, in a session that has read the SDC, the parasitics or their
# estimate, and the set-up's cell lists, with these set:
#   dbu              database units per micron
#   port_report      file to which the figures before and after are added
#   port_window_log  file of the chains, written anew
# and may set port_rounds and port_window_margin (below).
# Adds chains of the tree's delay buffer in front of early port registers'
# clock pins and leaves their legalisation and routing to the caller.
#
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of clk_cu at each corner, a register's latency
# taken midway between its early and late arrival, as the constraints' own
# measure takes it. The tree aims the input-port registers port_lead (25 ps)
# ahead of the mean at SS on placement estimates, and on run 22's global
# route they stood from 73.6 ps ahead of the mean to 42.3 ps after it at
# SS by that measure, 99 of them beyond the 46.9 ps window (41.4 ps at FF).
# An early port register's clock pin therefore goes behind a chain of the
# tree's delay buffer, one chain for the early pins of a clock net that
# need the same count, aimed port_window_margin inside the window at both
# corners; a pin that the chain would take past the window's late side at
# either corner gets a shorter one or none. The chains raise the mean of
# all registers, so the plan aims at the mean that its own chains give. A
# later round, with the delay a buffer added in the one before, takes the
# pins still more than half the margin short. Later captures cost input
# hold, which the caller's hold repair mends. On run 22's global route this
# took the port registers to 42.6 ps ahead of the mean and 39.9 ps after it
# at SS (32.0 and 25.2 ps at FF) with 72 buffers in 70 chains, and hold
# repair then placed 709 BUFx2 and BUFx3 for hold at FF of +5.0 ps,
# against 172 and 44.1 ps ahead of the mean with a margin of 5 ps.
set port_clock          clk_cu
set port_window         [expr {0.05 * [get_property [get_clocks $port_clock] period]}]
# The caller may set port_rounds (0 measures the window and adds no chain)
# and port_window_margin before it sources this file.
if {![info exists port_window_margin]} {
    set port_window_margin 8.0
}
if {![info exists port_rounds]} {
    set port_rounds 3
}
set port_delay_master   [lindex $::setup::clock_buffers 0]

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {pin {corner ps}} of every register clock pin and {corner ps} of the mean
proc port_latencies {} {
    global port_clock
    lassign [::clock_arrival::measure $port_clock] name pins means
    if {![dict size $means]} {
        error "port window: $port_clock has no propagated register latency"
    }
    set ps {}
    dict for {pin corners} $pins {
        dict set ps $pin [dict map {corner time} $corners {expr {1e12 * $time}}]
    }
    return [list $ps [dict map {corner time} $means {expr {1e12 * $time}}]]
}

# Registers on port paths: the first after an input, the last before an
# output, scan and reset ports included, with the flow's constraints, in
# which scan_en is free.
proc port_register_names {} {
    set names [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne ""} {
            dict set names [get_full_name $cell] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

# The delay that brings a pin margin inside the window at every corner, and
# the most that it may take: {need allow}.
proc port_need {corners means} {
    global port_window port_window_margin
    set need  -1e9
    set allow 1e9
    dict for {corner mean} $means {
        if {![dict exists $corners $corner]} {
            error "port window: a port register has no latency at $corner"
        }
        set time  [dict get $corners $corner]
        set need  [expr {max($need, $mean - $port_window + $port_window_margin - $time)}]
        set allow [expr {min($allow, $mean + $port_window - $port_window_margin - $time)}]
    }
    return [list $need $allow]
}

proc port_window_figures {label latencies means ports} {
    global port_report port_window
    set channel [open $port_report a]
    dict for {corner mean} $means {
        set early 0
        set late  0
        set first 0.0
        set last  0.0
        dict for {pin corners} $latencies {
            if {![dict exists $ports [get_full_name [$pin instance]]]} {
                continue
            }
            set off [expr {[dict get $corners $corner] - $mean}]
            set first [expr {min($first, $off)}]
            set last  [expr {max($last, $off)}]
            if {$off < -$port_window} {
                incr early
            } elseif {$off > $port_window} {
                incr late
            }
        }
        puts $channel [format "%-24s %-5s mean %7.1f  from %6.1f to %6.1f ps  early %4d  late %4d" \
            "port window $label" $corner $mean $first $last $early $late]
    }
    close $channel
}

# The resizer legalises each new buffer on the detailed placer's grid,
# which a session that has not placed must build first; without it
# insert_buffer stopped with signal 8 in dpl::Opendp::pointOffMacro on run
# 22's global route. check_placement builds it. On run 22's route it then
# failed its padding check on one cell (DPL-0011, the cell not named), so
# its verdict is logged and not used here.
if {[catch {check_placement} message]} {
    puts "port window: check_placement before the chains: $message"
}
set port_names [port_register_names]
lassign [port_latencies] latencies means
port_window_figures before $latencies $means $port_names

# The early pins by clock net and chain length, {{net count} {{pin need
# allow} ...}}. Each chain raises the mean of all registers, so the plan
# is made again on the mean that its own chains would give, until that
# mean settles. A later round takes only pins more than half the margin
# short of it.
proc port_plan {latencies means unit slack} {
    global port_names
    set registers [dict size $latencies]
    set slow [dict get $means slow]
    set shifted $means
    for {set pass 1} {$pass <= 20} {incr pass} {
        set groups [dict create]
        set added  0
        dict for {pin corners} $latencies {
            if {![dict exists $port_names [get_full_name [$pin instance]]]} {
                continue
            }
            lassign [port_need $corners $shifted] need allow
            if {$need <= $slack} {
                continue
            }
            set count [expr {int(ceil($need / $unit))}]
            if {$count * $unit > $allow} {
                set count [expr {int(floor($allow / $unit))}]
            }
            if {$count < 1} {
                continue
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend groups [list $net $count] [list $pin $need $allow]
            incr added $count
        }
        # Each corner's buffer delay in proportion to its mean latency
        set next [dict map {corner mean} $means {
            expr {$mean + $added * $unit * $mean / $slow / $registers}
        }]
        set settled 1
        dict for {corner mean} $next {
            if {abs($mean - [dict get $shifted $corner]) > 0.05} {
                set settled 0
            }
        }
        set shifted $next
        if {$settled} {
            return $groups
        }
    }
    error "port window: the plan's mean did not settle"
}

set port_chains    0
set port_buffers   0
set port_unit      32.0
set port_log [open $port_window_log w]
puts $port_log [format "%-6s %-48s %5s %5s %9s %9s" round net pins count need allow]
for {set round 1} {$round <= $port_rounds} {incr round} {
    set slack [expr {$round == 1 ? 0.0 : $port_window_margin / 2}]
    set groups [port_plan $latencies $means $port_unit $slack]
    if {![dict size $groups]} {
        break
    }
    set measured [dict create]
    dict for {key members} $groups {
        lassign $key net count
        set pins {}
        set xs 0.0
        set ys 0.0
        set need_max  -1e9
        set allow_min 1e9
        foreach member $members {
            lassign $member pin need allow
            lappend pins $pin
            lassign [cell_centre [sta::sta_to_db_inst [$pin instance]]] x y
            set xs [expr {$xs + double($x) / $dbu}]
            set ys [expr {$ys + double($y) / $dbu}]
            set need_max  [expr {max($need_max, $need)}]
            set allow_min [expr {min($allow_min, $allow)}]
        }
        set location [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
        set pin [lindex $pins 0]
        dict set measured $pin [list [dict get $latencies $pin slow] $count]
        for {set index 0} {$index < $count} {incr index} {
            set name eco_port_[incr port_buffers]
            insert_buffer \
                -buffer_cell $port_delay_master \
                -load_pins   $pins \
                -location    $location \
                -buffer_name $name \
                -net_name    ${name}_net
        }
        incr port_chains
        puts $port_log [format "%-6d %-48s %5d %5d %9.1f %9.1f" $round $net [llength $pins] $count $need_max $allow_min]
    }
    lassign [port_latencies] latencies means
    # The delay that a buffer added at SS on this round's chains
    set units {}
    dict for {pin data} $measured {
        lassign $data earlier count
        lappend units [expr {([dict get $latencies $pin slow] - $earlier) / $count}]
    }
    set port_unit [lindex [lsort -real $units] [expr {[llength $units] / 2}]]
    puts $port_log [format "round %d: %.1f ps a buffer at SS, mean %.1f ps" $round $port_unit [dict get $means slow]]
    if {$port_unit < 5.0} {
        close $port_log
        error "port window: chain buffers add [format %.1f $port_unit] ps each, too little"
    }
}
close $port_log
port_window_figures after $latencies $means $port_names
set channel [open $port_report a]
puts $channel [format "%-24s %8d" "port chains" $port_chains]
puts $channel [format "%-24s %8d" "port chain buffers" $port_buffers]
close $channel
