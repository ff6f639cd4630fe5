# ----------------------------------------------------------------------------
# pin_contacts.tcl : where routed wires meet the pins of the scan flops
# ----------------------------------------------------------------------------
# Outside make and CI. Run from the repository's top folder:
#
#   FLOW_BLOCK=flow/sukkur_pre PIN_DB=build/flow/5_route.odb \
#   [PINS="inst/PIN ..."] openroad -exit -no_init scripts/analysis/pin_contacts.tcl
#
# Reads the routed database PIN_DB. For each pin in PINS it prints the
# pin's shapes and the points of its net's wires that lie on them
# (flow/sukkur_pre/eco_pins.tcl). Then, over every SE, SI and D pin of the
# scan flops (SDFH and SDFL), it counts the distinct wire points on the
# pin's shapes, and the pins whose points lie on the M2 shape, and prints
# the pins with two distinct points or more.
if {![info exists ::env(FLOW_BLOCK)] || ![info exists ::env(PIN_DB)]} {
    error "pin_contacts: set FLOW_BLOCK and PIN_DB"
}
set block_dir $::env(FLOW_BLOCK)
read_db $::env(PIN_DB)
set block [ord::get_db_block]
source $block_dir/eco_pins.tcl

if {[info exists ::env(PINS)]} {
    foreach pin $::env(PINS) {
        set iterm [find_pin_named $pin]
        if {$iterm eq "NULL"} {
            error "pin_contacts: pin $pin not found"
        }
        write_pin_contacts stdout $pin $iterm
    }
}

set counts [dict create]
set on_m2 [dict create]
set several {}
set net_points [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach name {SE SI D} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set id  [$net getId]
        if {![dict exists $net_points $id]} {
            dict set net_points $id [wire_points $net]
        }
        set places {}
        set m2 0
        foreach contact [contacts_on [pin_shapes $iterm] [dict get $net_points $id]] {
            lassign $contact kind layer x y
            lappend places "$x $y"
            if {$layer eq "M2"} {
                set m2 1
            }
        }
        set places [lsort -unique $places]
        dict incr counts "$name [llength $places]"
        if {$m2} {
            dict incr on_m2 $name
        }
        if {[llength $places] > 1} {
            lappend several "[$inst getName]/$name [llength $places]: [join $places {, }]"
        }
    }
}
puts "distinct wire points on the pin, by pin: count of pins"
foreach key [lsort -dictionary [dict keys $counts]] {
    puts [format "  %-8s %8d" $key [dict get $counts $key]]
}
puts "pins met on their M2 shape"
dict for {name count} $on_m2 {
    puts [format "  %-8s %8d" $name $count]
}
puts "pins with two distinct points or more: [llength $several]"
foreach line $several {
    puts "  $line"
}
