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
