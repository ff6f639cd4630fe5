# ----------------------------------------------------------------------------
# read_timing.tcl : timing views read back in OpenSTA
# ----------------------------------------------------------------------------
# One session reads one corner and one mode. VIEW_STEP read takes the SDC
# as written. VIEW_STEP compare takes it without set_driving_cell, as the
# timing model was written, and sets the model's port arcs against the
# block's own timing at the same ports.
set view_dir   $::env(VIEW_DIR)
set kit_file   $::env(VIEW_KIT)
set corner     $::env(VIEW_CORNER)
set mode       $::env(VIEW_MODE)
set step       $::env(VIEW_STEP)
set report_dir $::env(VIEW_REPORT_DIR)
set design     sukkur_pre
set tag        ${corner}_${mode}_$step
set roles      {ss slow tt typical ff fast}
set groups     {rf iss lsu mem pkt}
set findings   {}
set tag_text   "$corner $mode $step:"

proc finding {text} {
    lappend ::findings $text
    puts "views_check: FAIL $::tag_text $text"
}

proc note {text} {
    puts "views_check: $::tag_text $text"
}

proc need_file {path what} {
    if {![file readable $path]} {
        finding "$what $path is missing"
        return 0
    }
    return 1
}

if {![dict exists $roles $corner] || $mode ni {func shift} || $step ni {read compare}} {
    error "read_timing: VIEW_CORNER ss|tt|ff, VIEW_MODE func|shift, VIEW_STEP read|compare, not $corner $mode $step"
}
file mkdir $report_dir
source $kit_file

# Messages 1212 (timing groups on output pins of the kit's libraries) are
# the kit's own. Black boxes (198) are counted below by master.
suppress_msg 1212
suppress_msg 198

# ----------------------------------------------------------------------------
# Kit libraries and the timing model
# ----------------------------------------------------------------------------
set role [dict get $roles $corner]
set kit_libs [concat $::setup::cell_libs($role) $::setup::macro_libs]
set read_libs 0
foreach file $kit_libs {
    if {[need_file $file "kit Liberty"]} {
        if {[catch {read_liberty $file} error]} {
            finding "read_liberty $file: $error"
        } else {
            incr read_libs
        }
    }
}
note "kit Liberty files read: $read_libs of [llength $kit_libs] ($role)"

set model_file $view_dir/${design}_$corner.lib
set model_pins {}
if {[need_file $model_file "timing model"]} {
    if {[catch {read_liberty $model_file} error]} {
        finding "read_liberty $model_file: $error"
    } elseif {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
        finding "timing model $model_file has no cell $design in library ${design}_$corner"
    }
}

# The model's port arcs, read from its text: scalar constraints on inputs,
# tables against load on outputs.
proc read_model {path} {
    set pins {}
    set templates {}
    set channel [open $path]
    set pin ""
    set template ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
            dict set templates $template [split [string map {" " ""} $values] ,]
            set template ""
            continue
        }
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set pins $pin direction ""
            set related ""
            set type ""
            set table ""
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([\w]+)\)} $line -> table table_template]} {
            set index [expr {[dict exists $templates $table_template] ? [dict get $templates $table_template] : {}}]
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
            set arcs [expr {[dict exists $pins $pin arcs] ? [dict get $pins $pin arcs] : {}}]
            lappend arcs [list $type $related $table $index [split [string map {" " ""} $values] ,]]
            dict set pins $pin arcs $arcs
            set table ""
        }
    }
    close $channel
    return $pins
}

# Table value at one load, linear between points and beyond the ends
proc table_at {index values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$load <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

if {[file readable $model_file]} {
    set model_pins [read_model $model_file]
    set counts {input 0 output 0 other 0}
    set arcs 0
    dict for {pin data} $model_pins {
        set direction [dict get $data direction]
        dict incr counts [expr {$direction in {input output} ? $direction : "other"}]
        if {[dict exists $data arcs]} {
            incr arcs [llength [dict get $data arcs]]
        }
    }
    note "timing model [file tail $model_file]: [dict get $counts input] inputs,\
        [dict get $counts output] outputs, [dict get $counts other] other pins, $arcs arc tables"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set netlist $view_dir/$design.v
set linked 0
if {[need_file $netlist "netlist"]} {
    if {[catch {read_verilog $netlist} error]} {
        finding "read_verilog $netlist: $error"
    } elseif {[catch {link_design $design} error]} {
        finding "link_design $design: $error"
    } else {
        set linked 1
    }
}
if {!$linked} {
    note "[llength $findings] findings"
    exit 1
}

set masters {}
foreach instance [get_cells *] {
    dict incr masters [get_property $instance ref_name]
}
set black_boxes 0
set physical 0
foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]]} {
        continue
    }
    # Fillers, decaps and taps carry no timing view in the kit
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr physical [dict get $masters $master]
    } else {
        incr black_boxes [dict get $masters $master]
        finding "master $master ([dict get $masters $master] instances) has no Liberty cell"
    }
}
set instances [tcl::mathop::+ {*}[dict values $masters]]
set ports [get_ports *]
note "netlist [file tail $netlist]: $instances instances of [dict size $masters] masters,\
    $physical physical-only (filler, decap, tap), $black_boxes other black boxes,\
    [llength $ports] ports, [llength [get_nets *]] nets"

# Model pins against the netlist's ports
if {[dict size $model_pins]} {
    set missing {}
    set direction_differs {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $model_pins $name]} {
            lappend missing $name
        } elseif {[dict get $model_pins $name direction] ne [get_property $port direction]} {
            lappend direction_differs $name
        }
    }
    set port_names [lmap port $ports {get_full_name $port}]
    set extra [lmap name [dict keys $model_pins] {expr {$name in $port_names ? [continue] : $name}}]
    if {[llength $missing]} {
        finding "[llength $missing] netlist ports have no pin in the timing model: [lrange $missing 0 4]"
    }
    if {[llength $direction_differs]} {
        finding "[llength $direction_differs] model pins differ in direction from their ports:\
            [lmap name [lrange $direction_differs 0 4] {list $name [dict get $model_pins $name direction]}]"
    }
    if {[llength $extra]} {
        finding "[llength $extra] model pins are no netlist port:\
            [lmap name $extra {list $name [dict get $model_pins $name direction]}]"
    }
    if {![llength $missing] && ![llength $direction_differs] && ![llength $extra]} {
        note "timing model pins match the [llength $ports] netlist ports by name and direction"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef $view_dir/${design}_$corner.spef
if {[need_file $spef "SPEF"]} {
    if {[catch {read_spef $spef} error]} {
        finding "read_spef $spef: $error"
    } else {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set annotation_file $report_dir/annotation_$tag.rpt
        set channel [open $annotation_file w]
        puts $channel $annotation
        close $channel
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            finding "report_parasitic_annotation gave no counts (see $annotation_file)"
        } else {
            note "SPEF [file tail $spef]: $unannotated unannotated and $partial partially\
                annotated drivers of [llength [get_nets *]] nets (list in [file tail $annotation_file])"
            # A driver without SPEF whose net reaches a timed pin is a
            # read failure. Nets that only feed physical cells, or drive
            # no load, need none.
            set timed 0
            foreach line [split $annotation \n] {
                if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
                    continue
                }
                set pin [get_pins -quiet $driver]
                if {$pin ne ""} {
                    set net [get_nets -quiet -of_objects $pin]
                } elseif {[get_ports -quiet $driver] ne ""} {
                    set net [get_nets -quiet $driver]
                } else {
                    finding "unannotated driver $driver is no pin or port of the netlist"
                    continue
                }
                if {$net eq "" || $net eq "NULL"} {
                    continue
                }
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                if {[llength $loads]} {
                    incr timed
                }
            }
            if {$timed || $partial} {
                finding "$timed unannotated and $partial partially annotated drivers reach a load"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set sdc $view_dir/${design}_$mode.sdc
if {![need_file $sdc "SDC"]} {
    note "[llength $findings] findings"
    exit 1
}
if {$step eq "compare"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    set sdc $report_dir/${design}_${mode}_no_driving_cell.sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel
    note "SDC read without its $dropped set_driving_cell commands, as the timing model was written"
}
if {[catch {read_sdc $sdc} error]} {
    finding "read_sdc $sdc: $error"
    note "[llength $findings] findings"
    exit 1
}
note "SDC [file tail $sdc] read"

foreach clock [get_clocks *] {
    note [format "clock %-8s period %8.1f ps, source [get_full_name [get_property $clock sources]]" \
        [get_full_name $clock] [get_property $clock period]]
}

set check_file $report_dir/check_setup_$tag.rpt
check_setup -verbose > $check_file
set channel [open $check_file]
set check_lines [split [string trim [read $channel]] \n]
close $channel
set check_headings [lsearch -all -inline -regexp $check_lines {^\S}]
if {[llength $check_lines] && $check_lines ne {{}}} {
    foreach heading $check_headings {
        finding "check_setup: $heading"
    }
    if {![llength $check_headings]} {
        finding "check_setup: [llength $check_lines] lines in [file tail $check_file]"
    }
} else {
    note "check_setup: no findings"
}

# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set worst [sta::redirect_string_end]
set setup [lindex [regexp -inline {worst slack max (\S+)} $worst] 1]
set hold  [lindex [regexp -inline {worst slack min (\S+)} $worst] 1]
if {$setup eq "" || $hold eq ""} {
    finding "report_worst_slack gave no figure: $worst"
} else {
    note "worst slack setup $setup ps, hold $hold ps"
}
report_checks -path_delay max -format full_clock -digits 2 > $report_dir/setup_$tag.rpt
report_checks -path_delay min -format full_clock -digits 2 > $report_dir/hold_$tag.rpt

if {$step eq "read"} {
    note "[llength $findings] findings"
    exit [expr {[llength $findings] ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Model arcs against the block at the ports
# ----------------------------------------------------------------------------
# In the block, setup slack = T - u - A - S and hold slack = A - u - H at
# an input (A the external arrival, S and H the setup and hold constraints
# at the pin), so S = T - u - A - slack and H = A - u - slack in the
# model's terms. At an output the model gives the arrival itself.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
foreach clock {clk_cu clk_fe} {
    set period($clock) [get_property [get_clocks $clock] period]
    foreach side {setup hold} {
        if {![regexp "set_clock_uncertainty -$side (\\S+) $clock" $sdc_text -> uncertainty($side,$clock)]} {
            finding "no $side uncertainty for $clock in the SDC"
            set uncertainty($side,$clock) 0.0
        }
    }
}
set loads {}
foreach {-> load port} [regexp -all -inline {set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $sdc_text] {
    dict set loads $port $load
}

proc arcs_of {data pin} {
    return [expr {[dict exists $data $pin arcs] ? [dict get $data $pin arcs] : {}}]
}

proc worst_of {data pin types table_names} {
    set worst ""
    foreach arc [arcs_of $data $pin] {
        lassign $arc type related table index values
        if {$type in $types && $table in $table_names} {
            set value [lindex $values 0]
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc ps_of {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set rows {}
set unmatched 0
set unconstrained 0
foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^([a-z]+)_} $name -> group] || $group ni $groups} {
        continue
    }
    if {![dict exists $model_pins $name]} {
        incr unmatched
        continue
    }
    set clock [expr {$group eq "pkt" ? "clk_fe" : "clk_cu"}]
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    if {[get_property $port direction] eq "input"} {
        set setup_model [worst_of $model_pins $name setup_rising {rise_constraint fall_constraint}]
        set hold_model  [worst_of $model_pins $name hold_rising {rise_constraint fall_constraint}]
        set setup_slack [ps_of [get_property $port slack_max]]
        set hold_slack  [ps_of [get_property $port slack_min]]
        set late  [sta::vertex_worst_arrival_path $vertex max]
        set early [sta::vertex_worst_arrival_path $vertex min]
        if {$setup_model eq "" || $setup_slack eq "" || $late eq "NULL"} {
            incr unconstrained
        } else {
            set arrival [expr {[$late arrival] * 1e12}]
            set setup_block [expr {$period($clock) - $uncertainty(setup,$clock) - $arrival - $setup_slack}]
            lappend rows [list $group setup $name $setup_model $setup_block $setup_slack]
        }
        if {$hold_model eq "" || $hold_slack eq "" || $early eq "NULL"} {
            incr unconstrained
        } else {
            set arrival [expr {[$early arrival] * 1e12}]
            set hold_block [expr {$arrival - $uncertainty(hold,$clock) - $hold_slack}]
            lappend rows [list $group hold $name $hold_model $hold_block $hold_slack]
        }
    } else {
        set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
        set delay_model ""
        foreach arc [arcs_of $model_pins $name] {
            lassign $arc type related table index values
            if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                set value [table_at $index $values $load]
                if {$delay_model eq "" || $value > $delay_model} {
                    set delay_model $value
                }
            }
        }
        set late [sta::vertex_worst_arrival_path $vertex max]
        set slack [ps_of [get_property $port slack_max]]
        if {$delay_model eq "" || $late eq "NULL" || $slack eq ""} {
            incr unconstrained
        } else {
            lappend rows [list $group output $name $delay_model [expr {[$late arrival] * 1e12}] $slack]
        }
    }
}
if {$unmatched} {
    finding "$unmatched group ports have no pin in the timing model"
}
note "ports compared: [llength $rows] arcs, $unconstrained arcs without model value or block timing"
if {![llength $rows]} {
    finding "no port arc compared"
}

set channel [open $report_dir/ports_$tag.tsv w]
puts $channel "group\tcheck\tport\tmodel_ps\tblock_ps\tdifference_ps\tblock_slack_ps"
foreach row $rows {
    lassign $row group check name model block slack
    puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $group $check $name $model $block \
        [expr {$model - $block}] $slack]
}
close $channel

# Per group: the worst model value, the worst block value, the difference
# of the two and the largest difference at one port.
puts [format "views_check: %-3s %-4s %-6s %5s  %8s %-22s %8s %-22s %8s  %8s %-22s" \
    corner group check ports model port block port "mod-blk" "largest" port]
foreach group $groups {
    foreach check {setup hold output} {
        set picked [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $rows $check] $group]
        if {![llength $picked]} {
            continue
        }
        set by_model [lindex [lsort -real -decreasing -index 3 $picked] 0]
        set by_block [lindex [lsort -real -decreasing -index 4 $picked] 0]
        set largest ""
        foreach row $picked {
            set difference [expr {[lindex $row 3] - [lindex $row 4]}]
            if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
                set largest [list $difference [lindex $row 2]]
            }
        }
        puts [format "views_check: %-3s %-4s %-6s %5d  %8.1f %-22s %8.1f %-22s %8.1f  %8.1f %-22s" \
            $corner $group $check [llength $picked] \
            [lindex $by_model 3] [lindex $by_model 2] [lindex $by_block 4] [lindex $by_block 2] \
            [expr {[lindex $by_model 3] - [lindex $by_block 4]}] {*}$largest]
    }
}

note "[llength $findings] findings"
exit [expr {[llength $findings] ? 1 : 0}]
