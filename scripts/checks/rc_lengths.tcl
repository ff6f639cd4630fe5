# ----------------------------------------------------------------------------
# rc_lengths.tcl : routed length of each signal net on each layer
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (a routed database), CHECK_LENGTHS (output).
foreach name {CHECK_ODB CHECK_LENGTHS} {
    if {![info exists ::env($name)]} {
        puts "RESULT FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "RESULT FAIL missing input $::env(CHECK_ODB)"
    exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set output [open $::env(CHECK_LENGTHS) w]
set routed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
        continue
    }
    set lengths {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set rect [odb::dbWirePathShape_shape_get $shape]
            if {[$rect isVia]} continue
            # A segment is drawn with half its width beyond each end point.
            set dx [$rect getDX]
            set dy [$rect getDY]
            set length [expr {(max($dx, $dy) - min($dx, $dy)) / $micron}]
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
    }
    set fields {}
    dict for {layer length} $lengths { lappend fields [format %s=%.3f $layer $length] }
    puts $output "[$net getName]\t[join $fields { }]"
    incr routed
}
close $output
puts "RESULT DONE routed $routed unrouted $unrouted"
