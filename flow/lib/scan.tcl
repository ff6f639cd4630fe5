# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# scan_replace does not run on this kit, so every flop is rebuilt by odb as
# its scan twin. SDFH and SDFL have only QN, so a flop mapped with Q gets an
# inverter behind the twin. The scan pins stay open until the chains are
# stitched, so that the 12,000-pin enable net does not pull on placement.
proc swap_scan_flops {report_file} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set swapped 0
    set inverted 0
    set counts  [dict create]

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF(H|L)(QN|Q)x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge output drive flavour]} {
            if {[string match DFF* $master_name]} {
                error "scan: $master_name of [$inst getName] has no scan twin"
            }
            continue
        }
        set twin_name SDF${edge}x${drive}_ASAP7_75t_$flavour
        set twin      [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: scan twin $twin_name of $master_name not found"
        }
        dict incr counts "$master_name -> $twin_name"

        set name       [$inst getName]
        set clock_net  [[$inst findITerm CLK] getNet]
        set data_net   [[$inst findITerm D] getNet]
        set output_net [[$inst findITerm $output] getNet]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D]   connect $data_net
        if {$output eq "QN"} {
            if {$output_net ne "NULL"} {
                [$flop findITerm QN] connect $output_net
            }
        } else {
            set inverted_net [odb::dbNet_create $block ${name}_qn]
            [$flop findITerm QN] connect $inverted_net
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}_q_inv]
            [$inverter findITerm A] connect $inverted_net
            [$inverter findITerm Y] connect $output_net
            incr inverted
        }
        incr swapped
    }

    set out [open $report_file w]
    puts $out [format "%-56s %8s" "swap" "count"]
    dict for {swap count} $counts {
        puts $out [format "%-56s %8d" $swap $count]
    }
    puts $out [format "%-56s %8d" "flops swapped" $swapped]
    puts $out [format "%-56s %8d" "inverters for Q outputs" $inverted]
    close $out
    puts "scan: $swapped flops swapped, $inverted inverters added"
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Walks a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Results are kept by net, since one net feeds many.
proc clock_root {iterm} {
    global clock_roots
    set visited {}
    set root ""
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set name [$net getName]
        if {[info exists clock_roots($name)]} {
            set root $clock_roots($name)
            break
        }
        lappend visited $name
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set root $port
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    foreach name $visited {
        set clock_roots($name) $root
    }
    return $root
}

# Loads of a net other than scan inputs, seen through buffers and inverters
# (a flop with only QN reaches the next D through an inverter).
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[functional_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend loads port
    }
    return $loads
}

# First stages: a flop in a synchroniser whose output drives exactly one
# load, the data pin of another flop of the same synchroniser and clock.
proc synchroniser_links {flops} {
    global sync_scopes
    set links [dict create]
    foreach name [dict keys $flops] {
        set in_scope 0
        foreach scope $sync_scopes {
            if {[string match $scope $name]} {
                set in_scope 1
            }
        }
        if {!$in_scope} {
            continue
        }
        set net [[[[ord::get_db_block] findInst $name] findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [functional_loads $net]
        if {[llength $loads] != 1 || $loads eq "port"} {
            continue
        }
        set load [lindex $loads 0]
        set next [[$load getInst] getName]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $next]} {
            continue
        }
        if {[dict get $flops $next clock] ne [dict get $flops $name clock]} {
            continue
        }
        dict set links $name $next
    }
    return $links
}

# Orders units in a serpentine over bands of the given height.
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc connect_port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: port $port_name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Ties or buffers that drove a scan output before stitching are removed once
# they drive nothing.
proc remove_dead_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        set net $next
    }
}

proc stitch_scan_chains {chain_file} {
    global scan_chains scan_chain_limit scan_fe_clock scan_cu_clock scan_in_port scan_out_port
    global scan_enable_port
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set enable [connect_port_net $scan_enable_port]

    # Scan flops with place and clock
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set box   [$inst getBBox]
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock ni [list $scan_fe_clock $scan_cu_clock]} {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
        [$inst findITerm SE] connect $enable
        dict set flops [$inst getName] [dict create \
            x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            clock $clock]
    }

    # buffer_ports runs under the functional constraints, which hold scan_en
    # by case analysis, so it skips this port. Its buffer is placed here.
    buffer_port_net $enable scan_en_buffer scan_en_buffer_net 1

    # Units: a synchroniser's stages stay together, first stage ahead, and
    # are placed at their last stage.
    set links  [synchroniser_links $flops]
    set follow [dict create]
    dict for {first next} $links {
        dict set follow $next $first
    }
    set units(fe) {}
    set units(cu) {}
    dict for {name data} $flops {
        if {[dict exists $links $name]} {
            continue
        }
        set members [list $name]
        set head $name
        while {[dict exists $follow $head]} {
            set head [dict get $follow $head]
            set members [linsert $members 0 $head]
        }
        set domain [expr {[dict get $data clock] eq $scan_fe_clock ? "fe" : "cu"}]
        lappend units($domain) [list [dict get $data x] [dict get $data y] $members]
    }

    # clk_fe on chain 0 alone, clk_cu split by x into the remaining chains
    set chains [dict create]
    set fe_order [serpentine $units(fe) 2.16]
    dict set chains 0 [list $scan_fe_clock $fe_order]

    set cu_chains [expr {$scan_chains - 1}]
    set cu_total 0
    foreach unit $units(cu) {
        incr cu_total [llength [lindex $unit 2]]
    }
    set target [expr {int(ceil(double($cu_total) / $cu_chains))}]
    set by_x   [lsort -real -index 0 $units(cu)]
    set chain  1
    set slice  {}
    set size   0
    foreach unit $by_x {
        set members [llength [lindex $unit 2]]
        if {$size + $members > $target && $chain < $cu_chains && $size > 0} {
            dict set chains $chain [list $scan_cu_clock $slice]
            incr chain
            set slice {}
            set size 0
        }
        lappend slice $unit
        incr size $members
    }
    dict set chains $chain [list $scan_cu_clock $slice]

    # Stitch
    set out [open $chain_file w]
    puts $out [format "# %-6s %-8s %6s %-14s %-14s" chain clock flops scan_in scan_out]
    for {set index 0} {$index < $scan_chains} {incr index} {
        if {![dict exists $chains $index]} {
            error "scan: chain $index is empty"
        }
        lassign [dict get $chains $index] clock slice
        if {$index > 0 && [llength $slice] > 0} {
            set xs     [lsort -real [lmap unit $slice {lindex $unit 0}]]
            set ys     [lsort -real [lmap unit $slice {lindex $unit 1}]]
            set width  [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
            set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
            set band   [expr {max(1.08, sqrt(2.0 * $width * $height / [llength $slice]))}]
            set slice [serpentine $slice $band]
        }
        set order {}
        foreach unit $slice {
            lappend order {*}[lindex $unit 2]
        }
        if {[llength $order] > $scan_chain_limit} {
            error "scan: chain $index holds [llength $order] flops, over $scan_chain_limit"
        }
        set in_name  "$scan_in_port\[$index\]"
        set out_name "$scan_out_port\[$index\]"
        set previous [connect_port_net $in_name]
        foreach name $order {
            set flop [$block findInst $name]
            [$flop findITerm SI] connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block ${name}_scan]
                $qn connect $previous
            }
        }
        set port [$block findBTerm $out_name]
        if {$port eq "NULL"} {
            error "scan: port $out_name not found"
        }
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            remove_dead_driver $old
        }
        $port connect $previous
        puts $out [format "chain %-6d %-8s %6d %-14s %-14s" $index $clock [llength $order] $in_name $out_name]
        foreach name $order {
            set role plain
            if {[dict exists $links $name]} {
                set role first
            } elseif {[dict exists $follow $name]} {
                set role next
            }
            puts $out "  $role $name"
        }
    }
    close $out
    puts "scan: [dict size $flops] flops on $scan_chains chains, [dict size $links] synchroniser links"
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------
# Once the tree is built, each chain keeps its flops and its ends, and its
# units are stitched again leaf net by leaf net. A hop between two leaves
# carries their skew, so that hold repair at the tree put a hold cell on
# most of them, while a hop under one leaf needs none.
proc unit_leaf {members} {
    set flop [[ord::get_db_block] findInst [lindex $members 0]]
    return [[[$flop findITerm CLK] getNet] getName]
}

proc scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The pin that carries a chain's last flop to its scan output: the port
# itself, or the input of the first of the port's buffers that serve the
# port alone. Repair can hang functional loads on a buffer of that path,
# and such a buffer stays on the old flop with them.
proc chain_tail {port_name last} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $port_name]
    set sink   $bterm
    set net    [$bterm getNet]
    set shared 0
    for {set step 0} {$step < 16} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: no driver on [$net getName] towards $port_name"
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $last} {
            return $sink
        }
        if {![scan_buffer $inst]} {
            error "scan: $port_name is driven through [$inst getName], not by $last"
        }
        if {[net_loads $net] > 1} {
            set shared 1
        }
        set net [[$inst findITerm A] getNet]
        if {!$shared} {
            set sink [$inst findITerm A]
        }
    }
    error "scan: no path from $last to $port_name"
}

# Manhattan length from flop to flop along an order, um
proc chain_length {names} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set length 0.0
    set last   ""
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {$last ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    return $length
}

proc read_chain_file {chain_file} {
    set chains {}
    set channel [open $chain_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> index clock count in_name out_name]} {
            lappend chains [dict create index $index clock $clock count $count in $in_name out $out_name entries {}]
        } elseif {[regexp {^\s+(first|next|plain)\s+(\S+)$} $line -> role name]} {
            set chain [lindex $chains end]
            dict lappend chain entries [list $role $name]
            lset chains end $chain
        } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
            close $channel
            error "scan: cannot read '$line' in $chain_file"
        }
    }
    close $channel
    foreach chain $chains {
        if {[llength [dict get $chain entries]] != [dict get $chain count]} {
            error "scan: chain [dict get $chain index] lists [llength [dict get $chain entries]] flops, not [dict get $chain count]"
        }
    }
    return $chains
}

# A scan input reaches its chain through a buffer, as the functional inputs
# do (sign-off's electrical check, port_buffers). Global placement buffers
# the ports before the chains exist, so an input whose first flop needed no
# hold cell met that flop directly: scan_in[0] on runs 13 and 14. The buffer
# is made on the database, as the rest of the stitching is (the resizer's
# insert_buffer stopped here with EST-0104 on the edited nets), stands at
# the flop, and is legalised with the tree's repair.
proc buffer_scan_input {net index} {
    return [buffer_port_net $net scan_in_buffer_$index scan_in_buffer_net_$index]
}

# The port net's loads move behind one hold buffer, placed at the first
# load or at the port, unless a buffer already drives them.
proc buffer_port_net {net inst_name net_name {at_port 0}} {
    if {[llength [$net getBTerms]] == 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        lappend loads $iterm
    }
    if {![llength $loads]} {
        return 0
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::setup::hold_buffers 0]]
    if {$master eq "NULL"} {
        error "scan: buffer master [lindex $::setup::hold_buffers 0] not found"
    }
    set buffer [odb::dbInst_create $block $master $inst_name]
    if {$at_port} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
    } else {
        $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    }
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $net_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return 1
}

proc restitch_by_leaf {chain_file out_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   [open $out_file w]
    puts $out [format "# %-6s %-8s %6s %-14s %-14s" chain clock flops scan_in scan_out]
    set hops_before 0
    set hops_after  0
    set removed     0
    set length_before 0.0
    set length_after  0.0
    set buffered      0
    foreach chain [read_chain_file $chain_file] {
        set entries [dict get $chain entries]
        set names   [lmap entry $entries {lindex $entry 1}]
        set roles   [dict create]
        foreach entry $entries {
            dict set roles [lindex $entry 1] [lindex $entry 0]
        }

        # Units: a first stage runs on into the stage after it.
        set units {}
        set members {}
        foreach entry $entries {
            lappend members [lindex $entry 1]
            if {[lindex $entry 0] ne "first"} {
                lappend units $members
                set members {}
            }
        }
        if {[llength $members] > 0} {
            error "scan: chain [dict get $chain index] ends on a first stage"
        }

        set previous_leaf ""
        foreach unit $units {
            set leaf [unit_leaf $unit]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr hops_before
            }
            set previous_leaf $leaf
        }

        # Leaf groups in a serpentine over the chain's area, and within a group
        # the nearest unit next
        set groups [dict create]
        foreach unit $units {
            set flop [$block findInst [lindex $unit end]]
            set box  [$flop getBBox]
            set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            dict lappend groups [unit_leaf $unit] [list $x $y $unit]
        }
        set centres {}
        dict for {leaf placed} $groups {
            set xs [lmap item $placed {lindex $item 0}]
            set ys [lmap item $placed {lindex $item 1}]
            lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf]
        }
        set xs     [lsort -real [lmap item $centres {lindex $item 0}]]
        set ys     [lsort -real [lmap item $centres {lindex $item 1}]]
        set width  [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
        set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
        set band   [expr {max(1.08, sqrt(2.0 * $width * $height / [llength $centres]))}]
        set order  {}
        set here   ""
        foreach centre [serpentine $centres $band] {
            set left [dict get $groups [lindex $centre 2]]
            if {$here eq ""} {
                set here [lrange [lindex [serpentine $left 1.08] 0] 0 1]
            }
            while {[llength $left] > 0} {
                set best 0
                set best_distance ""
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [lindex $left $index] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set item [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order {*}[lindex $item 2]
                set here [lrange $item 0 1]
            }
        }
        if {[lsort $order] ne [lsort $names]} {
            error "scan: chain [dict get $chain index] lost flops in the new order"
        }
        incr hops_after [expr {[dict size $groups] - 1}]
        set length_before [expr {$length_before + [chain_length $names]}]
        set length_after  [expr {$length_after + [chain_length $order]}]

        # Ends of the chain
        set first [$block findInst [lindex $names 0]]
        set head  [[$first findITerm SI] getNet]
        set tail  [chain_tail [dict get $chain out] [lindex $names end]]

        # Old scan connections off, and buffers that then drive nothing out
        set old_nets {}
        foreach name $names {
            set iterm [[$block findInst $name] findITerm SI]
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && $net ne $head} {
                lappend old_nets [$net getName]
            }
        }
        lappend old_nets [[$tail getNet] getName]
        $tail disconnect
        set before [llength [$block getInsts]]
        foreach name [lsort -unique $old_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                remove_dead_driver $net
            }
        }
        incr removed [expr {$before - [llength [$block getInsts]]}]

        # New order
        set previous $head
        foreach name $order {
            set flop [$block findInst $name]
            [$flop findITerm SI] connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set net_name ${name}_scan
                for {set suffix 1} {[$block findNet $net_name] ne "NULL"} {incr suffix} {
                    set net_name ${name}_scan_$suffix
                }
                set previous [odb::dbNet_create $block $net_name]
                $qn connect $previous
            }
        }
        $tail connect $previous
        incr buffered [buffer_scan_input $head [dict get $chain index]]

        puts $out [format "chain %-6d %-8s %6d %-14s %-14s" [dict get $chain index] [dict get $chain clock] \
            [llength $order] [dict get $chain in] [dict get $chain out]]
        foreach name $order {
            puts $out "  [dict get $roles $name] $name"
        }
    }
    close $out
    puts [format "scan: chains stitched again by clock leaf, hops between leaves %d before and %d after, flop-to-flop length %.0f um before and %.0f um after, %d buffers removed, %d scan inputs buffered" \
        $hops_before $hops_after $length_before $length_after $removed $buffered]
    return [list $hops_before $hops_after $removed]
}
