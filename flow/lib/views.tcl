# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the final layout
# ----------------------------------------------------------------------------
# VIEW_STEP selects one session: slow, typical or fast (Liberty and SPEF of
# that corner), abstract (LEF and netlist) or func and shift (SDC of the
# mode). Each corner has a session of its own, since a timing model written
# with several corners loaded takes the slow clock to output at every one.
source flow/lib/block.tcl
source build/setup/kit.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set step     [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
set corners  {slow ss typical tt fast ff}
set modes    [dict create func $func_sdc_file shift $shift_sdc_file]
if {![dict exists $corners $step] && ![dict exists $modes $step] && $step ne "abstract"} {
    error "views: VIEW_STEP must be one of [dict keys $corners] abstract [dict keys $modes], not '$step'"
}
file mkdir $view_dir
set_thread_count $threads
suppress_message STA 1212

read_db $flow_dir/6_final.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$step eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_verilog $view_dir/$design_name.v
    exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
set role [expr {[dict exists $corners $step] ? $step : "typical"}]
foreach file [concat $::setup::cell_libs($role) $::setup::macro_libs] {
    read_liberty $file
}

# Parasitics by OpenRCX with the platform's rules. The kit has one rule set,
# so the three corners share their wire RC and differ in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::setup::platform/rcx_patterns.rules
# A mode's session extracts only to pick the SDC's reference registers, and
# writes its SPEF under a name of its own, which it removes, so that the
# typical corner's SPEF stays.
if {[dict exists $corners $step]} {
    set spef $view_dir/${design_name}_[dict get $corners $step].spef
} else {
    set spef $view_dir/${design_name}_$step.spef
}
write_spef $spef
read_spef $spef

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
if {[dict exists $modes $step]} {
    read_sdc [dict get $modes $step]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $view_dir/${design_name}_$step.sdc
    file delete $spef
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The clock port's driving cell would be counted into every arc of the
# model, so the SDC is read with set_driving_cell turned off.
set dropped 0
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {
    incr ::dropped
}
read_sdc $func_sdc_file
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
puts "views: $dropped set_driving_cell commands left out of the timing model"

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set tag [dict get $corners $step]
set model $view_dir/${design_name}_$tag.lib
write_timing_model -library_name ${design_name}_$tag -cell_name $design_name $model

# The model writer gives the supplies as signal inputs of 0 fF. They become
# pg_pin groups on a voltage map at the corner's nominal voltage, so that a
# reader takes them as supplies.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: no nom_voltage in $model"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set pg  "    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}\n"
    if {[string first $pin $text] < 0} {
        error "views: supply pin $net not found in $model"
    }
    set text [string map [list $pin $pg] $text]
}
regsub {(  nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "views: supplies of $model written as pg_pin at $voltage V"
