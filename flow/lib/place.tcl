# ----------------------------------------------------------------------------
# place.tcl : electrical repair and detailed placement
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
load_stage 3_place_gp.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_layer_adjustments
set_dont_use $::setup::dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Setup repair on placement estimates, ideal clocks. Hold waits for the tree.
source $setup_dir/margins.tcl
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::setup::margin(place,setup) -max_passes 1000 -verbose
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# The legalizer takes partial blockages for full ones and searches for
# minutes to empty them, so any left from global placement are removed.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set_placement_padding -global -left $place_pad -right $place_pad
# The legaliser's reach is that of the tree stage: on run 19 repair_design
# put a BUFx12f at (76.7, 12.4) um, over the abutting record banks
# g_pair[1].u_bank0 and g_pair[2].u_bank0, beyond the default reach of 500
# sites and 100 rows from any free site (DPL-0036).
detailed_placement -max_displacement {2000 200}
optimize_mirroring
check_placement -verbose

# Supplies of the buffers and ties added since the grid was built
global_connect

estimate_parasitics -placement
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
set timing_report $report_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 1 -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

# Channel fill: cell area over row area in each channel between facing banks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set cell_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set out [open $report_dir/place_channels.rpt w]
puts $out [format "%-12s %10s %12s %12s %8s" channel width_um row_um2 cell_um2 fill_pct]
set channel [open $report_dir/channels.txt]
while {[gets $channel line] >= 0} {
    lassign $line label x0 y0 x1 y1
    set region [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set rows 0.0
    foreach box $row_boxes {
        set rows [expr {$rows + [overlap $box $region]}]
    }
    set cells 0.0
    foreach box $cell_boxes {
        set cells [expr {$cells + [overlap $box $region]}]
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $out [format "%-12s %10.2f %12.1f %12.1f %8.1f" $label [expr {$x1 - $x0}] [expr {$rows / $scale}] \
        [expr {$cells / $scale}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
close $channel
close $out

# Long-axis demand: nets whose pins span each vertical cut, against the
# horizontal signal tracks there (M2 and M4 only where no macro stands).
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] > 1} {
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set out [open $report_dir/place_long_axis.rpt w]
puts $out [format "%-8s %8s %8s %8s %8s %8s %8s" cut_um nets M2 M4 M6 tracks demand]
for {set cut 50} {$cut < [$core xMax] / $dbu} {incr cut 50} {
    set x [expr {$cut * $dbu}]
    set nets 0
    foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
            incr nets
        }
    }
    set blocked 0
    foreach box $macros {
        if {[$box xMin] <= $x && [$box xMax] >= $x} {
            incr blocked [$box getDY]
        }
    }
    set open   [expr {double([$core dy] - $blocked) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set m2 [expr {int($open / 0.036)}]
    set m4 [expr {int($open / 0.048)}]
    set m6 [expr {int($height / 0.064)}]
    set tracks [expr {$m2 + $m4 + $m6}]
    puts $out [format "%-8d %8d %8d %8d %8d %8d %7.1f%%" $cut $nets $m2 $m4 $m6 $tracks [expr {100.0 * $nets / $tracks}]]
}
close $out
