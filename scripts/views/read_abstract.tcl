# ----------------------------------------------------------------------------
# read_abstract.tcl : LEF abstract read back against the final database
# ----------------------------------------------------------------------------
set view_dir   $::env(VIEW_DIR)
set kit_file   $::env(VIEW_KIT)
set final_odb  $::env(VIEW_ODB)
set report_dir $::env(VIEW_REPORT_DIR)
set design     sukkur_pre
set findings   {}

proc finding {text} {
    lappend ::findings $text
    puts "views_check: FAIL abstract: $text"
}

proc note {text} {
    puts "views_check: abstract: $text"
}

proc um {value dbu} {
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {layer box dbu {x0 0} {y0 0}} {
    return "$layer [um [expr {[$box xMin] - $x0}] $dbu] [um [expr {[$box yMin] - $y0}] $dbu]\
        [um [expr {[$box xMax] - $x0}] $dbu] [um [expr {[$box yMax] - $y0}] $dbu]"
}

file mkdir $report_dir
source $kit_file

# ----------------------------------------------------------------------------
# Tech, macro and block LEFs
# ----------------------------------------------------------------------------
foreach lef [concat [list $::setup::tech_lef] $::setup::macro_lefs [list $view_dir/$design.lef]] {
    if {![file readable $lef]} {
        finding "LEF $lef is missing"
        continue
    }
    if {[catch {read_lef $lef} error]} {
        finding "read_lef $lef: $error"
    }
}
set db [ord::get_db]
foreach macro $::setup::macros {
    if {[$db findMaster $macro] eq "NULL"} {
        finding "macro $macro not read"
    }
}
set master [$db findMaster $design]
if {$master eq "NULL"} {
    finding "no MACRO $design in $view_dir/$design.lef"
    exit 1
}
set lef_dbu [[$db getTech] getDbUnitsPerMicron]
note "[$master getName]: CLASS [$master getType], SIZE [um [$master getWidth] $lef_dbu] by\
    [um [$master getHeight] $lef_dbu] um, [llength [$master getMTerms]] pins,\
    [llength [$master getObstructions]] obstruction shapes"

set abstract {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text [[$box getTechLayer] getName] $box $lef_dbu]
        }
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}
note "obstructions by layer: $obstruction_layers"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
if {![file readable $final_odb]} {
    finding "database $final_odb is missing"
    exit 1
}
set final [odb::dbDatabase_create]
if {[catch {odb::read_db $final $final_odb} error]} {
    finding "read_db $final_odb: $error"
    exit 1
}
set block [[$final getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_text "[um [$die xMin] $dbu] [um [$die yMin] $dbu] [um [$die xMax] $dbu] [um [$die yMax] $dbu]"
note "database [file tail $final_odb]: block [$block getName], die $die_text um, [llength [$block getBTerms]] terminals"
set channel [open $report_dir/die.txt w]
puts $channel $die_text
close $channel

if {[um [$master getWidth] $lef_dbu] ne [um [$die dx] $dbu] || [um [$master getHeight] $lef_dbu] ne [um [$die dy] $dbu]} {
    finding "abstract SIZE [um [$master getWidth] $lef_dbu] by [um [$master getHeight] $lef_dbu]\
        against die [um [$die dx] $dbu] by [um [$die dy] $dbu] um"
}

# Boxes are taken from the die origin, as the abstract's are
set placed {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text [[$box getTechLayer] getName] $box $dbu [$die xMin] [$die yMin]]
        }
    }
    dict set placed [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

# ----------------------------------------------------------------------------
# Pins against terminals
# ----------------------------------------------------------------------------
set channel [open $report_dir/abstract_pins.tsv w]
puts $channel "pin\tuse\tdirection\tlayers\tabstract_shapes\tdatabase_shapes\tresult"
set compared 0
set layers_used {}
foreach name [lsort [dict keys $placed]] {
    lassign [dict get $placed $name] use direction shapes
    if {![dict exists $abstract $name]} {
        finding "terminal $name has no pin in the abstract"
        puts $channel "$name\t$use\t$direction\t\t0\t[llength $shapes]\tmissing"
        continue
    }
    lassign [dict get $abstract $name] lef_use lef_direction lef_shapes
    set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    foreach layer $layers {
        dict incr layers_used $layer
    }
    set result same
    if {$lef_use ne $use || $lef_direction ne $direction} {
        set result "use or direction $lef_use $lef_direction against $use $direction"
    } elseif {$use in {POWER GROUND}} {
        # The grid's terminals carry no pin boxes in the database, so the
        # abstract's straps are listed and not compared.
        if {![llength $lef_shapes]} {
            set result "no shapes"
        } elseif {[llength $shapes]} {
            set result [expr {$lef_shapes eq $shapes ? "same" : "shapes differ"}]
        } else {
            set result "abstract shapes only"
        }
    } elseif {$lef_shapes ne $shapes} {
        set result "shapes differ"
    }
    if {$result ni {same "abstract shapes only"}} {
        finding "pin $name: $result (abstract [lrange $lef_shapes 0 1], database [lrange $shapes 0 1])"
    }
    puts $channel "$name\t$use\t$direction\t[join $layers ,]\t[llength $lef_shapes]\t[llength $shapes]\t$result"
    incr compared
}
foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $placed $name]} {
        finding "abstract pin $name has no terminal in the database"
    }
}
close $channel
note "$compared pins compared with their terminals (names, use, direction, layers, boxes), pins by layer: $layers_used"
note "[llength $findings] findings"
exit [expr {[llength $findings] ? 1 : 0}]
