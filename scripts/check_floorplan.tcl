# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
source flow/sukkur_pre/settings.tcl

set flow_dir   [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb_file   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/3_place.odb"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$flow_dir/reports"}]

set failures 0
set checks   0
proc verdict {item ok detail} {
    global failures checks
    incr checks
    if {!$ok} {
        incr failures
    }
    puts [format "check_floorplan: %-16s %-4s %s" $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

proc give_up {message} {
    puts "check_floorplan: FAIL $message"
    exit 1
}

foreach file [list $odb_file $report_dir/outline.rpt $report_dir/channels.txt $report_dir/scan_chains.txt] {
    if {![file exists $file]} {
        give_up "missing input $file"
    }
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Specification targets
# ----------------------------------------------------------------------------
set spec_utilization   0.47
set spec_aspect        4.0
set spec_staging_gap   24.0
set spec_record_gap    12.0
set spec_chain_length  512
set spec_chains        32
set spec_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set spec_power_layers  {M8 M9}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set outline [dict create]
set channel [open $report_dir/outline.rpt]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {$number == 1} {
        if {![regexp {^item\s+value$} $line]} {
            give_up "outline.rpt:1: cannot read '$line'"
        }
        continue
    }
    if {![regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> key value]} {
        give_up "outline.rpt:$number: cannot read '$line'"
    }
    dict set outline $key $value
}
close $channel
foreach key {{cell area um2} {macro area um2} {utilization target} {core area um2} {core width um} {core height um}} {
    if {![dict exists $outline $key]} {
        give_up "outline.rpt has no '$key'"
    }
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set sized_at    [expr {([dict get $outline {cell area um2}] + [dict get $outline {macro area um2}]) / ($core_width * $core_height)}]

# After RTL freeze the core must be the frozen outline, and a netlist changed
# since then may start up to one point away from the specification's figure.
if {[info exists frozen_core]} {
    lassign $frozen_core frozen_width frozen_height
    set outline_ok [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001 \
                          && abs($sized_at - $spec_utilization) < 0.01}]
    set outline_rule "frozen outline"
} else {
    set outline_ok [expr {abs($sized_at - $spec_utilization) < 0.005 && abs($core_width - [dict get $outline {core width um}]) < 0.01}]
    set outline_rule "sized from the netlist"
}
verdict outline [expr {$outline_ok && abs($core_width / $core_height - $spec_aspect) < 0.1}] \
    [format "core %.3f x %.3f um (%s), aspect %.3f, starting utilization %.2f%%" \
        $core_width $core_height $outline_rule [expr {$core_width / $core_height}] [expr {100 * $sized_at}]]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
verdict utilization 1 [format "placed %.2f%% of the core (cells, taps and macros), sized at %.2f%%" \
    [expr {100 * $placed_area / $dbu / $dbu / ($core_width * $core_height)}] [expr {100 * $sized_at}]]

# ----------------------------------------------------------------------------
# Macros: rows, orientation, pin faces and channels
# ----------------------------------------------------------------------------
proc macros_of {master_name scope} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $scope [$inst getName]]} {
            lappend found $inst
        }
    }
    set named [lmap inst $found {list [$inst getName] $inst}]
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Face of the signal pins after orientation: the masters keep them all on
# one vertical edge.
proc pin_face {inst} {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    set left [expr {$sum / $count < [$master getWidth] / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
        set left [expr {!$left}]
    }
    return [expr {$left ? "west" : "east"}]
}

set m4_pitch [um [[$tech findLayer M4] getPitch]]
set staging  [macros_of $staging_master $staging_scope]
set records  [macros_of $record_master  $record_scope]
set north    [concat $staging [macros_of $slot_low_master *] [macros_of $slot_high_master *] [macros_of $warp_master *]]

set problems {}
if {[llength $staging] != $staging_banks || [llength $records] != $record_banks} {
    lappend problems "[llength $staging] staging and [llength $records] record banks found"
}
foreach inst $north {
    set box [$inst getBBox]
    if {[um [expr {[$core yMax] - [$box yMax]}]] >= $m4_pitch || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] not flush with the north core edge"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "[$inst getName] is [$inst getOrient] in the north row"
    }
}
foreach inst $records {
    set box [$inst getBBox]
    if {[um [expr {[$box yMin] - [$core yMin]}]] >= $m4_pitch || [$box yMin] < [$core yMin]} {
        lappend problems "[$inst getName] not flush with the south core edge"
    }
    if {[$inst getOrient] ni {MX R180}} {
        lappend problems "[$inst getName] is [$inst getOrient] in the south row"
    }
}

# The one macro of a list whose name, read without escapes, holds the part.
proc macro_named {insts part} {
    set found [lmap inst $insts {expr {[string first $part [string map {\\ ""} [$inst getName]]] >= 0 ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# Facing pairs by slice: staging channel b holds bank b of both staging
# pairs, and record channel (g, b) bank b of record pairs 2g and 2g+1. The
# left bank's pins face east, the right bank's west, and the channel between
# them is at least the specification's width.
set facing {}
foreach slice {0 1} {
    lappend facing staging $spec_staging_gap $slice \
        [macro_named $staging "g_stage\[0\].u_bank$slice."] [macro_named $staging "g_stage\[1\].u_bank$slice."]
    for {set group 0} {2 * $group + 1 < $record_banks / 2} {incr group} {
        lappend facing record $spec_record_gap $slice \
            [macro_named $records "g_pair\[[expr {2 * $group}]\].u_bank$slice."] \
            [macro_named $records "g_pair\[[expr {2 * $group + 1}]\].u_bank$slice."]
    }
}
set channel_widths {}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {label minimum slice left right} $facing {
    if {$left eq "" || $right eq ""} {
        lappend problems "$label banks of slice $slice not found by name"
        continue
    }
    if {[[$left getBBox] xMin] > [[$right getBBox] xMin]} {
        lassign [list $right $left] left right
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    lappend channel_widths [format "%s %.2f" $label $gap]
    if {[pin_face $left] ne "east" || [pin_face $right] ne "west"} {
        lappend problems "[$left getName] and [$right getName] do not face each other"
    }
    if {$gap < $minimum} {
        lappend problems [format "%s channel of %.2f um under %.1f" $label $gap $minimum]
    }

    # Slice 0 west of the centre, slice 1 east of it
    foreach inst [list $left $right] {
        set west [expr {[[$inst getBBox] xMax] <= $centre_x}]
        if {$west != ($slice == 0)} {
            lappend problems "[$inst getName] outside slice $slice"
        }
    }
}

# Issue-stage banks between the staging pairs, and no staging bank over a
# record bank on the side of its pair towards the centre.
set inner_x0   [tcl::mathfunc::max {*}[lmap inst $staging {expr {[[$inst getBBox] xMax] <= $centre_x ? [[$inst getBBox] xMax] : [continue]}}]]
set inner_x1   [tcl::mathfunc::min {*}[lmap inst $staging {expr {[[$inst getBBox] xMin] > $centre_x ? [[$inst getBBox] xMin] : [continue]}}]]
foreach inst [lrange $north $staging_banks end] {
    if {[[$inst getBBox] xMin] < $inner_x0 || [[$inst getBBox] xMax] > $inner_x1} {
        lappend problems "[$inst getName] is not between the staging pairs"
    }
}
foreach inst $staging {
    set box [$inst getBBox]
    set inner [expr {[$box xMax] <= $centre_x ? [$box xMax] == $inner_x0 : [$box xMin] == $inner_x1}]
    if {!$inner} {
        continue
    }
    foreach bank $records {
        if {[[$bank getBBox] xMin] < [$box xMax] && [[$bank getBBox] xMax] > [$box xMin]} {
            lappend problems "[$inst getName] stands over [$bank getName]"
        }
    }
}
set record_west [lmap inst $records {expr {[[$inst getBBox] xMax] <= $centre_x ? $inst : [continue]}}]
set record_east [lmap inst $records {expr {[[$inst getBBox] xMax] > $centre_x ? $inst : [continue]}}]
if {[llength $record_west] != [llength $record_east]} {
    lappend problems "record banks split [llength $record_west] west and [llength $record_east] east"
}
verdict macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "rows, orientation and pin faces as planned, channels [join $channel_widths {, }] um"}]

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
set halo  [expr {round($macro_halo * $dbu)}]
set inside 0
set first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [concat $north $records] {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr inside
            if {$first eq ""} {
                set first "[$inst getName] at [$macro getName]"
            }
        }
    }
}
verdict halo [expr {$inside == 0}] \
    [expr {$inside ? "$inside cells inside a macro halo, first $first" : "no cell within [format %.1f $macro_halo] um of a macro"}]

# Channels of the floorplan report: each lies between two macro faces, and
# its fill is reported. The density limits that shaped global placement are
# gone by now, so the fill is the figure to read.
proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set macro_edges {}
foreach inst [concat $north $records] {
    set box [$inst getBBox]
    lappend macro_edges [$box xMin] [$box xMax]
}
set cell_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fills {}
set problems {}
set channel [open $report_dir/channels.txt]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> label x0 y0 x1 y1]} {
        give_up "channels.txt:$number: cannot read '$line'"
    }
    set region [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {[lindex $region 0] ni $macro_edges || [lindex $region 2] ni $macro_edges} {
        lappend problems "$label does not run between macro faces"
    }
    set cells 0.0
    foreach box $cell_boxes {
        set cells [expr {$cells + [overlap $box $region]}]
    }
    set area [expr {double([lindex $region 2] - [lindex $region 0]) * ([lindex $region 3] - [lindex $region 1])}]
    lappend fills [format "%s %.0f%%" $label [expr {100.0 * $cells / $area}]]
}
close $channel
if {[llength $fills] == 0} {
    lappend problems "channels.txt lists no channel"
}
verdict channels [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "cell area over channel area: [join $fills {, }]"}]

set short 0
set untapped 0
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $tap_row_min} {
        incr short
    }
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
        foreach tap [dict get $taps [$box yMin]] {
            if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
    }
}
verdict rows [expr {$short == 0 && $untapped == 0}] \
    "[llength [$block getRows]] rows, $short under [format %.0f $tap_row_min] um, $untapped without a tap"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set rules {
    rf_   north {M3 M5 M7}
    iss_  north {M3 M5 M7}
    lsu_  south {M5 M7}
    mem_  south {M5 M7}
    pkt_  west  {M4 M6}
    clk_  west  {M4 M6}
    rst_  west  {M4 M6}
    scan_ west  {M4 M6}
}
# Spans: rf_ data of slice b over staging channel b, mem_ data of slice b
# between the record banks of its slice and the centre, the rest of rf_ and
# iss_ between the staging pairs, L1 control and lsu_ in the south centre.
set record_x1 [tcl::mathfunc::max {*}[lmap inst $record_west {[$inst getBBox] xMax}]]
set record_x0 [tcl::mathfunc::min {*}[lmap inst $record_east {[$inst getBBox] xMin}]]
set channel_x {}
foreach slice {0 1} {
    set left  [macro_named $staging "g_stage\[0\].u_bank$slice."]
    set right [macro_named $staging "g_stage\[1\].u_bank$slice."]
    if {$left eq "" || $right eq ""} {
        give_up "staging banks of slice $slice not found by name"
    }
    lappend channel_x [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
set spans [dict create \
    rf_data0  [lindex $channel_x 0] \
    rf_data1  [lindex $channel_x 1] \
    rf_       [list $inner_x0 $inner_x1] \
    iss_      [list $inner_x0 $inner_x1] \
    mem_data0 [list $record_x1 $centre_x] \
    mem_data1 [list $centre_x $record_x0] \
    lsu_      [list $record_x1 $record_x0] \
    mem_      [list $record_x1 $record_x0]]

# Span key of a port: data bits by slice (L1 bit 256b to 256b+255 of the
# register-file half or the L1 line).
proc span_key {prefix name} {
    if {[regexp {^rf_(rd|wr)_data\[([0-9]+)\]$} $name -> kind bit]} {
        return rf_data[expr {($bit % 512) / 256}]
    }
    if {[regexp {^mem_(req|rsp)_data\[([0-9]+)\]$} $name -> kind bit]} {
        return mem_data[expr {$bit / 256}]
    }
    return $prefix
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {prefix side layers} $rules {
        if {[string match $prefix* $name]} {
            set rule [list $prefix $side $layers]
        }
    }
    if {$rule eq ""} {
        lappend problems "$name has no edge"
        continue
    }
    lassign $rule prefix side layers
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend problems "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        north { set edge [expr {[$box yMax] == [$die yMax]}] }
        south { set edge [expr {[$box yMin] == [$die yMin]}] }
        west  { set edge [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$edge || $layer ni $layers} {
        lappend problems "$name on $layer away from the $side edge"
    }
    # No pin stands over a bank at its edge
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach macro [expr {$side eq "north" ? $north : ($side eq "south" ? $records : {})}] {
        set keep [$macro getBBox]
        if {$x > [$keep xMin] && $x < [$keep xMax]} {
            lappend problems "$name over [$macro getName]"
        }
    }
    set key [span_key $prefix $name]
    if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] lo hi
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $lo || $x > $hi} {
            lappend problems "$name outside its span"
        }
    }
    incr counted
}
verdict pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] pins wrong, first: [join [lrange $problems 0 2] {; }]" : "$counted pins on their edges, layers and spans, none over a bank"}]

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
set problems {}
set signal_layers {}
set in_range 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {$name eq $min_route_layer} {
        set in_range 1
    }
    if {$in_range} {
        lappend signal_layers $name
    }
    if {$name eq $max_route_layer} {
        set in_range 0
    }
}
foreach name $signal_layers {
    if {$name ni $spec_signal_layers} {
        lappend problems "signal layer $name in the flow settings"
    }
}
set long_m7 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set name [[$sbox getTechLayer] getName]
            if {!$supply && $name in $spec_power_layers} {
                lappend problems "[$net getName] has special wiring on $name"
            }
            if {$supply && $name eq "M7" && max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
                incr long_m7
            }
        }
    }
}
if {$long_m7 > 0} {
    lappend problems "$long_m7 supply straps on M7"
}
foreach net {VDD VSS} {
    foreach layer $spec_power_layers {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend problems "$net has no strap on $layer"
        }
    }
}
verdict layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "signals on [lindex $signal_layers 0] to [lindex $signal_layers end], M8 and M9 supply only, M7 in via stacks only"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_port {object} {
    return [string match *dbBTerm $object]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Loads of a net, seen through buffers and inverters.
proc loads_through {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

set scan_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain_flops
    }
}

# First stages: in a synchroniser, the output's only functional load is the
# data pin of another flop there on the same clock.
set first_stage [dict create]
dict for {name clock} $scan_flops {
    set in_scope 0
    foreach scope $sync_scopes {
        if {[string match $scope $name]} {
            set in_scope 1
        }
    }
    if {!$in_scope} {
        continue
    }
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set functional {}
    foreach load [loads_through $net] {
        if {[is_port $load] || [[$load getMTerm] getName] ne "SI"} {
            lappend functional $load
        }
    }
    if {[llength $functional] != 1 || [is_port [lindex $functional 0]]} {
        continue
    }
    set load [lindex $functional 0]
    set next [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_flops $next] && [dict get $scan_flops $next] eq $clock} {
        dict set first_stage $name $next
    }
}

# Chains traced in the database from each scan input to its output
set traced [dict create]
set problems {}
set on_chain [dict create]
set longest 0
for {set index 0} {$index < $spec_chains} {incr index} {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    set out_name "$scan_out_port\[$index\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $index has no scan input"
        continue
    }
    set net   [$port getNet]
    set order {}
    set ended 0
    for {set step 0} {$step <= 4 * $spec_chain_length} {incr step} {
        set next {}
        set reached_out 0
        foreach load [loads_through $net] {
            if {[is_port $load]} {
                if {[$load getName] eq $out_name} {
                    set reached_out 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [[$load getInst] getName]
            }
        }
        if {$reached_out && [llength $next] == 0} {
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            lappend problems "chain $index breaks after [llength $order] flops ([llength $next] scan loads)"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            lappend problems "chain $index revisits $flop"
            break
        }
        dict set on_chain $flop $index
        lappend order $flop
        set net [[[$block findInst $flop] findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $index ends at $flop with no output net"
            break
        }
    }
    if {!$ended} {
        continue
    }
    dict set traced $index $order
    set longest [expr {max($longest, [llength $order])}]
    if {[llength $order] > $spec_chain_length} {
        lappend problems "chain $index holds [llength $order] flops"
    }
    if {[llength $order] == 0} {
        lappend problems "chain $index is empty"
    }
    set clock [expr {$index == 0 ? $scan_fe_clock : $scan_cu_clock}]
    foreach flop $order {
        if {[dict get $scan_flops $flop] ne $clock} {
            lappend problems "chain $index holds $flop of [dict get $scan_flops $flop]"
            break
        }
    }
    for {set k 0} {$k < [llength $order]} {incr k} {
        set flop [lindex $order $k]
        if {[dict exists $first_stage $flop] && [lindex $order [expr {$k + 1}]] ne [dict get $first_stage $flop]} {
            lappend problems "chain $index: first stage $flop is not followed by its second stage"
        }
    }
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing != 0} {
    lappend problems "$missing scan flops on no chain"
}
if {$plain_flops != 0} {
    lappend problems "$plain_flops flops or latches without scan"
}

# The chain list must name the traced chains, flop by flop.
set listed [dict create]
set current -1
set channel [open $report_dir/scan_chains.txt]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text eq ""} {
        continue
    }
    if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+)\s+(\S+)\s+(\S+)$} $text -> index clock length in out]} {
        set current $index
        dict set listed $index {}
    } elseif {$current >= 0 && [regexp {^(plain|first|next)\s+(\S+)$} $text -> role flop]} {
        dict lappend listed $current $flop
    } else {
        give_up "scan_chains.txt:$number: cannot read '$line'"
    }
}
close $channel
dict for {index order} $traced {
    if {![dict exists $listed $index] || [dict get $listed $index] ne $order} {
        lappend problems "chain $index differs from scan_chains.txt"
    }
}

# Clock gates take their test enable from the scan enable port.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    set source ""
    # Repair may string the scan-enable net through dozens of repeaters.
    for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
        set port ""
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
        if {$port ne ""} {
            set source $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne $scan_enable_port} {
        lappend problems "[$inst getName] test enable not on $scan_enable_port"
    }
}
verdict scan [expr {[llength $problems] == 0 && [dict size $traced] == $spec_chains}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first: [join [lrange $problems 0 2] {; }]" : \
        "[dict size $traced] chains, [dict size $on_chain] flops, longest $longest, [dict size $first_stage] synchroniser first stages followed, $gates clock gates on $scan_enable_port"}]

if {$failures > 0} {
    puts "check_floorplan: FAIL $failures of $checks checks"
    exit 1
}
puts "check_floorplan: PASS $checks checks"
