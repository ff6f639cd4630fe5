# ----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock-tree pin against the SDC's clock-path limit
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] sta_setup.tcl]

# clock-path limits as the SDC set them
set written $::env(CHECK_WORK)/constraints_$::env(CHECK_MODE)_$::env(CHECK_CORNER).sdc
write_sdc $written
set limits {}
set stream [open $written]
while {[gets $stream line] >= 0} {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {set_max_transition\s+(?:-rise\s+|-fall\s+)*-clock_path\s+(?:-rise\s+|-fall\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> limit names]} {
        close $stream
        check_fail "cannot read '$line' in the written constraints"
    }
    foreach name $names {
        if {![dict exists $limits $name] || $limit < [dict get $limits $name]} { dict set limits $name $limit }
    }
}
close $stream
if {[dict size $limits] == 0} {
    check_fail "the SDC of mode $::env(CHECK_MODE) sets no set_max_transition -clock_path, so there is no limit to judge"
}

# every instance pin on a clock net
set pins 0
set over 0
set worst_slew 0.0
set worst_name ""
set report [open $::env(CHECK_WORK)/slew_$::env(CHECK_MODE)_$::env(CHECK_CORNER).tsv w]
puts $report "pin\tclock\tslew_ps\tlimit_ps"
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    foreach object [get_pins -quiet -of_objects [get_nets $name]] {
        set clocks [get_property $object clocks]
        if {[llength $clocks] == 0} continue
        set slew [get_property $object slew_max]
        if {$slew eq ""} { check_fail "no slew at [get_full_name $object]" }
        incr pins
        foreach clock $clocks {
            set clock_name [get_name $clock]
            if {![dict exists $limits $clock_name]} { check_fail "clock $clock_name has no clock-path slew limit" }
            set limit [dict get $limits $clock_name]
            puts $report "[get_full_name $object]\t$clock_name\t[format %.1f $slew]\t$limit"
            if {$slew > $limit} { incr over }
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_name [get_full_name $object]
        }
    }
}
close $report
if {$pins == 0} { check_fail "no pin on a clock net in mode $::env(CHECK_MODE)" }
puts "RESULT DONE pins $pins over $over worst [format %.1f $worst_slew] at $worst_name limits [join $limits { }]"
