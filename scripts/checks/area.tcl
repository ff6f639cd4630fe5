# ----------------------------------------------------------------------------
# area.tcl : core, cell and macro areas and Vt counts of a database
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, a database or a DEF on the platform's cells.
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "RESULT FAIL missing database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
    exit 1
}
if {[file extension $::env(CHECK_ODB)] eq ".def"} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_def $::env(CHECK_ODB)
} else {
    read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
if {$core_area <= 0} {
    puts "RESULT FAIL the database has no core area"
    exit 1
}

# Physical-only cells (taps, fill, decap, antenna diodes) are neither logic nor instances of a Vt.
set cell_area 0.0
set macro_area 0.0
set logic 0
set physical 0
set macros 0
set unplaced 0
array set flavor {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr logic
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
        incr flavor($suffix)
    } else {
        incr flavor(other)
    }
}
puts [format "RESULT DONE core_um2 %.3f cell_um2 %.3f macro_um2 %.3f logic %d macros %d physical %d unplaced %d rvt %d lvt %d slvt %d other %d" \
    $core_area $cell_area $macro_area $logic $macros $physical $unplaced $flavor(R) $flavor(L) $flavor(SL) $flavor(other)]
