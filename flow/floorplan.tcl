# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/scan.tcl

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

lassign [macro_size [lindex $staging 0]] bank_width bank_height
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

# Staging pairs in the north centre. The left bank of a pair is MY and the
# right one R0, so both pin faces open on the pair's channel.
set pair_width    [expr {2 * $bank_width + $staging_channel}]
set staging_mid   [expr {$centre_x + $staging_offset}]
set staging_x0    [expr {$staging_mid - $pair_width}]
set staging_x1    [expr {$staging_mid + $pair_width}]
set north_y       [expr {$core_y1 - $bank_height}]
set macro_places  {}
foreach {left right} $staging pair {0 1} {
    set x [expr {$staging_x0 + $pair * $pair_width}]
    lappend macro_places $left  $x MY $north_y
    lappend macro_places $right [expr {$x + $bank_width + $staging_channel}] R0 $north_y
}

# Slot pair and warp-state bank at the east end of the north row. The high
# slot bank stands on the east edge, the low one faces it across the slot
# channel, and the warp-state bank backs onto the low one.
lassign [macro_size $slot_high] high_width high_height
lassign [macro_size $slot_low]  low_width  low_height
lassign [macro_size $warp]      warp_width warp_height
set high_x [expr {$core_x1 - $high_width}]
set low_x  [expr {$high_x - $slot_channel - $low_width}]
set warp_x [expr {$low_x - $warp_width}]
lappend macro_places $slot_high $high_x R0 [expr {$core_y1 - $high_height}]
lappend macro_places $slot_low  $low_x  MY [expr {$core_y1 - $low_height}]
lappend macro_places $warp      $warp_x R0 [expr {$core_y1 - $warp_height}]

# Record groups along the south edge, flush with the west and east ends so
# that no short row is left outside them, with the centre gap between. In a
# pair the left bank is R180 and the right one MX, so both read-data bands
# face the spine and both pin faces open on the pair's channel.
set record_pair   [expr {2 * $bank_width + $record_channel}]
set group_width   [expr {2 * $record_pair}]
set group_x0      [list $core_x0 [expr {$core_x1 - $group_width}]]
set centre_gap    [expr {$core_x1 - $core_x0 - 2 * $group_width}]
set south_y       $core_y0
foreach {left right} $records index {0 1 2 3} {
    set x [expr {[lindex $group_x0 [expr {$index / 2}]] + ($index % 2) * $record_pair}]
    lappend macro_places $left  $x R180 $south_y
    lappend macro_places $right [expr {$x + $bank_width + $record_channel}] MX $south_y
}

foreach {name x orientation y} $macro_places {
    set y [track_aligned_y $name $orientation $y [expr {$y > $centre_y ? "down" : "up"}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Every free strip beside a macro must keep rows long enough for taps.
set gap_north [expr {$warp_x - $staging_x1}]
foreach {label width} [list "record centre gap" $centre_gap "staging to warp gap" $gap_north] {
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
foreach {left right} $staging pair {0 1} {
    lappend channel_boxes "staging $pair" {*}[pair_channel $left $right]
}
foreach {left right} $records index {0 1 2 3} {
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

# Register-file data by slice. Half h of a row goes through staging pair h,
# so each pair's pins carry that half's read and write bits in bit order.
# They stand over the pair's channel only. Spread over the pair (run 04) or
# 16 um over each bank (run 07), the pins over a bank turned on M6 above it.
set rf_width      1024
set half_width    [expr {$rf_width / 2}]
set rf_control    [port_bits {rf_*_en}]
foreach pin [port_bits {rf_*_addr*}] {
    lappend rf_control $pin
}
foreach pair {0 1} {
    set slice {}
    for {set bit 0} {$bit < $half_width} {incr bit} {
        set index [expr {$pair * $half_width + $bit}]
        lappend slice [bus_bit rf_rd_data $index] [bus_bit rf_wr_data $index]
    }
    set mouth [expr {$staging_x0 + $pair * $pair_width + $bank_width}]
    spread_pins $slice north [expr {$mouth - $rf_pin_reach}] \
        [expr {$mouth + $staging_channel + $rf_pin_reach}] $rf_layers
}

# Register-file control at the mouth between the pairs, rather than over a
# channel, so it reaches both pairs.
spread_pins $rf_control north [expr {$staging_mid - 6.0}] [expr {$staging_mid + 6.0}] [lreverse $north_layers]

# Issue-stage port over the east end of the north row.
spread_pins [port_bits iss_*] north [expr {$staging_x1 + 2.0}] [expr {$core_x1 - 2.0}] $north_layers

# Load-store and L1 ports share the south centre in proportion to their
# counts, load-store on the west part.
set lsu_pins  [port_bits lsu_*]
set mem_pins  [port_bits mem_*]
set south_x0  [expr {[lindex $group_x0 0] + $group_width + $macro_halo}]
set south_x1  [expr {[lindex $group_x0 1] - $macro_halo}]
set south_mid [expr {$south_x0 + ($south_x1 - $south_x0) * [llength $lsu_pins] / \
                     double([llength $lsu_pins] + [llength $mem_pins])}]
spread_pins $lsu_pins south $south_x0 $south_mid $south_layers
spread_pins $mem_pins south $south_mid $south_x1 $south_layers

# West edge from the top: packet port, clocks and resets at mid-height, scan.
set west_top [concat [port_bits pkt_*]]
set west_mid [concat [port_bits clk_*] [port_bits rst_*] [port_bits scan_en]]
set west_low [concat [port_bits "scan_in*"] [port_bits "scan_out*"]]
spread_pins $west_top west [expr {$centre_y + 8.0}] [expr {$core_y1 - 2.0}] $west_layers
spread_pins $west_mid west [expr {$centre_y - 3.0}] [expr {$centre_y + 3.0}] {M6}
spread_pins $west_low west [expr {$core_y0 + 2.0}] [expr {$centre_y - 8.0}] $west_layers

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
# North keep-out for global placement
# ----------------------------------------------------------------------------
if {$north_keepout_x0 >= 0.0} {
    set keepout [list [expr {$core_x0 + $north_keepout_x0}] $north_y \
                      [expr {$staging_x0 - $macro_halo}] $core_y1]
    create_blockage -region $keepout -max_density $north_keepout_density
    puts "floorplan: north keep-out $keepout at density $north_keepout_density"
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
