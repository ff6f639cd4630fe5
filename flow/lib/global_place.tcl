# ----------------------------------------------------------------------------
# global_place.tcl : global placement and scan chain stitching
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/scan.tcl

# Nets are weighted by the paths of the functional mode.
set sdc_file $func_sdc_file
load_stage 2_pdn.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_layer_adjustments
set_dont_use $::setup::dont_use

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------
foreach {cell pin} [list $::setup::tie_low L $::setup::tie_high H] {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */$cell/$pin] 0]
}
buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Resizing during timing-driven placement is kept virtual: kept changes made
# the placement diverge late (overflow 0.22 when reverted) on this block.
# Placement is not routability-driven. Its inflation never reached the
# congestion target here, and the return to its best snapshot made the
# placement diverge: runs 04 and 06 were reverted to an overflow of 0.22,
# and run 07 twice ran on at an overflow of 0.3 to 0.5 with ten times the
# wire length, with one net reweighting as with two.
if {![file exists $sdc_file]} {
    error "global_place: $sdc_file missing"
}

# The block's partial blockages (place_keepouts: box in um and the most
# density in percent), for global placement only: place.tcl removes them
# before legalising.
if {[info exists place_keepouts]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {box density} $place_keepouts {
        lassign $box x0 y0 x1 y1
        if {!($x0 < $x1 && $y0 < $y1 && $density >= 0 && $density < 100)} {
            error "global_place: keep-out $box at $density% is not a box with a density below 100"
        }
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setMaxDensity $density
        puts "global_place: keep-out $box at most $density% dense"
    }
}
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density   $place_density \
    -pad_left  $place_pad \
    -pad_right $place_pad

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $report_dir/scan_chains.txt

estimate_parasitics -placement
report_design_area
write_db $flow_dir/3_place_gp.odb
