# ----------------------------------------------------------------------------
# box_fill.tcl : standard-cell fill of boxes of the layout
# ----------------------------------------------------------------------------
# Run as: DB=odb BOXES="x0 y0 x1 y1 ..." openroad -no_splash -exit scripts/analysis/box_fill.tcl
# Each standard cell counts in a box when its centre lies in it; the fill is
# the cells' area over the box's area (macros, halos and rows not taken
# out). Fails on an empty or malformed box list.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : ""}]
if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
    error "box_fill: BOXES must hold x0 y0 x1 y1 for each box, not '$boxes'"
}
set n [expr {[llength $boxes] / 4}]
for {set k 0} {$k < $n} {incr k} {
    lassign [lrange $boxes [expr {4 * $k}] [expr {4 * $k + 3}]] x0 y0 x1 y1
    if {!($x0 < $x1 && $y0 < $y1)} {
        error "box_fill: box $x0 $y0 $x1 $y1 is empty"
    }
    set area($k) 0.0
    set cells($k) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set k 0} {$k < $n} {incr k} {
        lassign [lrange $boxes [expr {4 * $k}] [expr {4 * $k + 3}]] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area($k) [expr {$area($k) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr cells($k)
        }
    }
}
for {set k 0} {$k < $n} {incr k} {
    lassign [lrange $boxes [expr {4 * $k}] [expr {4 * $k + 3}]] x0 y0 x1 y1
    puts [format "box %g %g %g %g: %6d cells, %8.1f um2, fill %5.1f%%" $x0 $y0 $x1 $y1 $cells($k) $area($k) \
        [expr {100.0 * $area($k) / (($x1 - $x0) * ($y1 - $y0))}]]
}
