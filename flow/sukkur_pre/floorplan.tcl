# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $::setup::tech_lef
foreach lef [concat $::setup::cell_lefs $::setup::macro_lefs] {
    read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The flops are swapped before the outline is sized, so that the starting
# utilization counts the scan flops that are placed.
file mkdir $report_dir
swap_scan_flops $report_dir/scan_swap.rpt

# ----------------------------------------------------------------------------
# Outline from utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
        incr cell_count
    }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set sized_width  $core_width
set sized_height $core_height
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $report_dir/outline.rpt w]
puts $outline [format "%-24s %12s" "item" "value"]
puts $outline [format "%-24s %12d" "standard cells" $cell_count]
puts $outline [format "%-24s %12.1f" "cell area um2" $cell_area]
puts $outline [format "%-24s %12.1f" "macro area um2" $macro_area]
puts $outline [format "%-24s %12.3f" "utilization target" $utilization]
puts $outline [format "%-24s %12.3f" "sized core width um" $sized_width]
puts $outline [format "%-24s %12.3f" "sized core height um" $sized_height]
puts $outline [format "%-24s %12.3f" "starting utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "%-24s %12.1f" "core area um2" [expr {$core_width * $core_height}]]
puts $outline [format "%-24s %12.3f" "core width um" $core_width]
puts $outline [format "%-24s %12.3f" "core height um" $core_height]
puts $outline [format "%-24s %12.3f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $outline [format "%-24s %12.3f" "die width um" $die_width]
puts $outline [format "%-24s %12.3f" "die height um" $die_height]
close $outline

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc find_macros {master_name scope expected} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $scope [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $expected} {
        error "floorplan: $expected $master_name under $scope expected, [llength $found] found"
    }
    return [lsort -dictionary $found]
}

# The macro pins are on M4, so each macro is moved off its target by less
# than one M4 pitch, away from the core edge that it stands on, to put them
# on the tracks.
proc track_aligned_y {name orientation y direction} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[$block findInst $name] getMaster]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set centre ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
            break
        }
        break
    }
    if {$centre eq ""} {
        error "floorplan: no signal pin found on [$master getName]"
    }
    if {$orientation in {MX R180}} {
        set centre [expr {[$master getHeight] - $centre}]
    }
    set target [expr {round($y * $dbu)}]
    set offset [expr {($target + $centre - $origin) % $step}]
    if {$offset == 0} {
        return $y
    }
    if {$direction eq "down"} {
        return [expr {double($target - $offset) / $dbu}]
    }
    return [expr {double($target + $step - $offset) / $dbu}]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set staging   [find_macros $staging_master  $staging_scope $staging_banks]
set records   [find_macros $record_master   $record_scope  $record_banks]
set slot_low  [find_macros $slot_low_master  * 1]
set slot_high [find_macros $slot_high_master * 1]
set warp      [find_macros $warp_master      * 1]

# The one macro whose name, read without escapes, holds the given part.
proc pick_macro {names part} {
    set found {}
    foreach name $names {
        if {[string first $part [string map {\\ ""} $name]] >= 0} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: one macro named *$part* expected, [llength $found] found"
    }
    return [lindex $found 0]
}

lassign [macro_size [lindex $staging 0]] bank_width bank_height
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set north_y  [expr {$core_y1 - $bank_height}]
set south_y  $core_y0

# Datapath slices
# Slice b carries L1 bits 256b to 256b+255: bank b of both staging pairs,
# bank b of every record pair, and the rf_ and mem_ data pins of those bits.
# Slice 0 stands flush with the west core edge and slice 1, its mirror,
# with the east one. In the south row of a slice the outer record channel,
# the inner one and the L1 gap follow each other towards the centre, and
# the gap takes the slice's mem_ data pins. The staging pair of the slice
# stands with its inner bank over the gap and its outer bank over the inner
# record channel, so that no path to the centre passes under two banks.
# The centre between the slices holds the scoreboard state, the load-store
# port and, in the north row, the issue-stage banks.
set record_pair  [expr {2 * $bank_width + $record_channel}]
set slice_width  [expr {2 * $record_pair + $l1_gap}]
set centre_gap   [expr {$core_x1 - $core_x0 - 2 * $slice_width}]
set pair_width   [expr {2 * $bank_width + $staging_channel}]
set macro_places {}
set staging_channels {}
set record_channels  {}
set l1_spans {}
set pair_x   {}
foreach slice {0 1} {
    # Along the slice from its outer end: outer record channel (group 0),
    # inner record channel (group 1), L1 gap.
    if {$slice == 0} {
        set group_x [list $core_x0 [expr {$core_x0 + $record_pair}]]
        set gap_x0  [expr {$core_x0 + 2 * $record_pair}]
        set pair_x0 [expr {$gap_x0 - $bank_width - $staging_channel}]
    } else {
        set group_x [list [expr {$core_x1 - $record_pair}] [expr {$core_x1 - 2 * $record_pair}]]
        set gap_x0  [expr {$core_x1 - $slice_width}]
        set pair_x0 [expr {$gap_x0 + $l1_gap - $bank_width}]
    }
    lappend l1_spans [list [expr {$gap_x0 + $macro_halo}] [expr {$gap_x0 + $l1_gap - $macro_halo}]]

    # Record channel (g, b) faces bank b of pairs 2g and 2g+1. The left
    # bank is R180 and the right one MX, so both read-data bands face the
    # spine and both pin faces open on the channel.
    foreach group {0 1} x $group_x {
        set left  [pick_macro $records "g_pair\[[expr {2 * $group}]\].u_bank$slice."]
        set right [pick_macro $records "g_pair\[[expr {2 * $group + 1}]\].u_bank$slice."]
        lappend macro_places $left  $x R180 $south_y
        lappend macro_places $right [expr {$x + $bank_width + $record_channel}] MX $south_y
        lappend record_channels $left $right
    }

    # Staging channel b faces bank b of pair 0 (half 0, MY) and of pair 1
    # (half 1, R0).
    set left  [pick_macro $staging "g_stage\[0\].u_bank$slice."]
    set right [pick_macro $staging "g_stage\[1\].u_bank$slice."]
    lappend macro_places $left  $pair_x0 MY $north_y
    lappend macro_places $right [expr {$pair_x0 + $bank_width + $staging_channel}] R0 $north_y
    lappend staging_channels $left $right
    lappend pair_x $pair_x0
}
set staging_x0 [lindex $pair_x 0]
set staging_x1 [expr {[lindex $pair_x 1] + $pair_width}]
set inner_x0   [expr {$staging_x0 + $pair_width}]
set inner_x1   [lindex $pair_x 1]

# Slot pair and warp-state bank in the north centre, between the slices
# that their save lines feed and beside the iss_ pins. The warp-state bank
# (MY) backs onto staging pair 0 and the high slot bank (R0) onto pair 1, and
# the low slot bank faces the high one across the slot channel.
lassign [macro_size $slot_high] high_width high_height
lassign [macro_size $slot_low]  low_width  low_height
lassign [macro_size $warp]      warp_width warp_height
set warp_x $inner_x0
set high_x [expr {$inner_x1 - $high_width}]
set low_x  [expr {$high_x - $slot_channel - $low_width}]
lappend macro_places $warp      $warp_x MY [expr {$core_y1 - $warp_height}]
lappend macro_places $slot_low  $low_x  MY [expr {$core_y1 - $low_height}]
lappend macro_places $slot_high $high_x R0 [expr {$core_y1 - $high_height}]

foreach {name x orientation y} $macro_places {
    set y [track_aligned_y $name $orientation $y [expr {$y > $centre_y ? "down" : "up"}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Every free strip beside a macro must keep rows long enough for taps.
foreach {label width} [list \
    "L1 gap" [expr {$l1_gap}] \
    "record centre gap" $centre_gap \
    "west end of the north row" [expr {$staging_x0 - $core_x0}] \
    "east end of the north row" [expr {$core_x1 - $staging_x1}] \
    "warp to slot gap" [expr {$low_x - $warp_x - $warp_width}]] {
    if {$width < $tap_row_min + 2 * $macro_halo} {
        error "floorplan: $label of [format %.2f $width] um leaves rows without taps"
    }
}

set macro_report [open $report_dir/macros.rpt w]
puts $macro_report [format "%-48s %-16s %-6s %10s %10s" instance master orient x_um y_um]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $macro_report [format "%-48s %-16s %-6s %10.3f %10.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $macro_report

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Each channel runs between the pin faces of a placed pair, over the height
# of the banks. The boxes feed the channel-fill report. Run 04 held them to
# 70% density in global placement, which with the 0.60 target capped the
# staging channels at about 45%, and half of the rf_ port registers went 50
# to 150 um away, beside the staging row.
proc pair_channel {left right} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set a [[$block findInst $left] getBBox]
    set b [[$block findInst $right] getBBox]
    return [list [expr {double([$a xMax]) / $dbu}] [expr {double(min([$a yMin], [$b yMin])) / $dbu}] \
                 [expr {double([$b xMin]) / $dbu}] [expr {double(max([$a yMax], [$b yMax])) / $dbu}]]
}
set channel_boxes {}
foreach {left right} $staging_channels index {0 1} {
    lappend channel_boxes "staging $index" {*}[pair_channel $left $right]
}
foreach {left right} $record_channels index {0 1 2 3} {
    lappend channel_boxes "record $index" {*}[pair_channel $left $right]
}
lappend channel_boxes "slot" {*}[pair_channel $slot_low $slot_high]

set channel_file [open $report_dir/channels.txt w]
foreach {label x0 y0 x1 y1} $channel_boxes {
    puts $channel_file [format "%-12s %10.3f %10.3f %10.3f %10.3f" [string map {" " _} $label] $x0 $y0 $x1 $y1]
}
close $channel_file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc track_grid {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# Spread pins evenly over the tracks of a span, alternating layers.
proc spread_pins {pins side lo hi layers} {
    global pin_length
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set axis  [expr {$side in {north south} ? "x" : "y"}]
    set count [llength $layers]
    for {set k 0} {$k < $count} {incr k} {
        set layer_pins($k) {}
    }
    set index 0
    foreach pin $pins {
        lappend layer_pins([expr {$index % $count}]) $pin
        incr index
    }
    for {set k 0} {$k < $count} {incr k} {
        set layer  [lindex $layers $k]
        set tracks {}
        foreach track [track_grid $layer $axis] {
            if {$track >= $lo * $dbu && $track <= $hi * $dbu} {
                lappend tracks $track
            }
        }
        set group $layer_pins($k)
        if {[llength $group] > [llength $tracks]} {
            error "floorplan: [llength $group] pins on $layer $side exceed [llength $tracks] tracks"
        }
        set step [expr {double([llength $tracks]) / max(1, [llength $group])}]
        set slot 0
        foreach pin $group {
            set track [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
            set along [expr {double($track) / $dbu}]
            set inset [expr {$pin_length / 2.0}]
            switch $side {
                north { set location [list $along [expr {double([$die yMax]) / $dbu - $inset}]] }
                south { set location [list $along [expr {double([$die yMin]) / $dbu + $inset}]] }
                west  { set location [list [expr {double([$die xMin]) / $dbu + $inset}] $along] }
            }
            set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
            set size  [expr {$side eq "west" ? [list $pin_length $width] : [list $width $pin_length]}]
            place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr slot
        }
    }
}

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus_bit {bus bit} {
    set name "$bus\[$bit\]"
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "floorplan: port $name not found"
    }
    return $name
}

# Register-file data by slice. Staging channel b takes bits 256b to
# 256b+255 of both halves of a row, half 0 over the left half of the
# channel and half 1 over the right, read and write bits interleaved. The
# pins stand over the channel only: spread over a pair (run 04) or 16 um
# over each bank (run 07), the pins over a bank turned on M6 above it.
set rf_control [port_bits {rf_*_en}]
foreach pin [port_bits {rf_*_addr*}] {
    lappend rf_control $pin
}
foreach slice {0 1} {
    set pins {}
    foreach half {0 1} {
        for {set bit 0} {$bit < 256} {incr bit} {
            set index [expr {512 * $half + 256 * $slice + $bit}]
            lappend pins [bus_bit rf_rd_data $index] [bus_bit rf_wr_data $index]
        }
    }
    set mouth [expr {[lindex $pair_x $slice] + $bank_width}]
    spread_pins $pins north [expr {$mouth - $rf_pin_reach}] \
        [expr {$mouth + $staging_channel + $rf_pin_reach}] $rf_layers
}

# The rest of the north centre goes to the register-file control and the
# issue-stage port, never over a bank, since a pin over a bank turned on M6
# above it (run 07). The warp-state port, the stop handshake and the
# register-file control take the gap east of the warp-state bank, into
# which its pins face, and the slot ports the slot channel.
set issue_pins [port_bits iss_*]
set slot_pins  {}
set gap_pins   $rf_control
foreach pin $issue_pins {
    if {[regexp {^iss_(issue|cmpl|inst_wr)_} $pin]} {
        lappend slot_pins $pin
    } else {
        lappend gap_pins $pin
    }
}
spread_pins $gap_pins north [expr {$warp_x + $warp_width + $macro_halo}] [expr {$low_x - $macro_halo}] $rf_layers
spread_pins $slot_pins north [expr {$low_x + $low_width + $macro_halo}] [expr {$high_x - $macro_halo}] $rf_layers

# L1 data of slice b over its L1 gap, request and response bits
# interleaved. The L1 control and the load-store port share the south
# centre, the L1 control on its west part.
foreach slice {0 1} {
    set pins {}
    for {set bit 0} {$bit < 256} {incr bit} {
        set index [expr {256 * $slice + $bit}]
        lappend pins [bus_bit mem_req_data $index] [bus_bit mem_rsp_data $index]
    }
    spread_pins $pins south {*}[lindex $l1_spans $slice] $south_layers
}
set mem_control {}
foreach pin [port_bits mem_*] {
    if {![regexp {^mem_(req|rsp)_data\[} $pin]} {
        lappend mem_control $pin
    }
}
set lsu_pins  [port_bits lsu_*]
set south_x0  [expr {$core_x0 + $slice_width + $macro_halo}]
set south_x1  [expr {$core_x1 - $slice_width - $macro_halo}]
set south_mid [expr {$south_x0 + ($south_x1 - $south_x0) * [llength $mem_control] / \
                     double([llength $lsu_pins] + [llength $mem_control])}]
spread_pins $mem_control south $south_x0 $south_mid $south_layers
spread_pins $lsu_pins south $south_mid $south_x1 $south_layers

# West edge from the top: packet port, clocks and resets at mid-height, scan.
set west_top [concat [port_bits pkt_*]]
set west_mid [concat [port_bits clk_*] [port_bits rst_*] [port_bits scan_en]]
set west_low [concat [port_bits "scan_in*"] [port_bits "scan_out*"]]
spread_pins $west_top west [expr {$centre_y + 8.0}] [expr {$core_y1 - 2.0}] $west_layers
spread_pins $west_mid west [expr {$centre_y - 3.0}] [expr {$centre_y + 3.0}] {M6}
# The scan ports face the west record bank, which blocks M1 to M4, so they
# take M6 only.
spread_pins $west_low west [expr {$core_y0 + 2.0}] [expr {$centre_y - 8.0}] {M6}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: pins outside every edge group: [lrange $unplaced 0 20]"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $::setup::tap_distance \
    -tapcell_master $::setup::tap_cell \
    -endcap_master  $::setup::tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

report_design_area
write_db $flow_dir/2_floorplan.odb
