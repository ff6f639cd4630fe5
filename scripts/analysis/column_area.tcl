# ----------------------------------------------------------------------------
# column_area.tcl : standard-cell area and fill per 50 um column
# ----------------------------------------------------------------------------
# Run as: DB=odb openroad -no_splash -exit scripts/analysis/column_area.tcl
# Each cell counts in the column of its centre. Fill is the cell area over
# the row area of the column (macros and their halos excluded), taps and
# end caps included.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {[info exists ::env(COLUMN)] ? $::env(COLUMN) : 50.0}]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set columns [expr {int(ceil($die_x1 / $step))}]

for {set k 0} {$k < $columns} {incr k} {
    set cells($k) 0.0
    set rows($k)  0.0
    set count($k) 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set k [expr {min($columns - 1, int($x / $step))}]
    set cells($k) [expr {$cells($k) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($k)
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    for {set k [expr {int($x0 / $step)}]} {$k < $columns && $k * $step < $x1} {incr k} {
        set lo [expr {max($x0, $k * $step)}]
        set hi [expr {min($x1, ($k + 1) * $step)}]
        if {$hi > $lo} {
            set rows($k) [expr {$rows($k) + ($hi - $lo) * $height}]
        }
    }
}

puts [format "%-14s %8s %10s %10s %7s" column cells "cell um2" "row um2" fill]
for {set k 0} {$k < $columns} {incr k} {
    set fill [expr {$rows($k) > 0 ? 100.0 * $cells($k) / $rows($k) : 0.0}]
    puts [format "%5.0f to %5.0f %8d %10.1f %10.1f %6.1f%%" [expr {$k * $step}] [expr {min($die_x1, ($k + 1) * $step)}] \
        $count($k) $cells($k) $rows($k) $fill]
}
