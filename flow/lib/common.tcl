# ----------------------------------------------------------------------------
# common.tcl : views, corners and paths shared by layout stages
# ----------------------------------------------------------------------------
source flow/lib/block.tcl

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set flow_dir      [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir    $flow_dir/reports
set setup_dir     build/setup
file mkdir $report_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach part {kit cells} {
    if {![file exists $setup_dir/$part.tcl]} {
        error "common: $setup_dir/$part.tcl missing, run make setup"
    }
    source $setup_dir/$part.tcl
}

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::setup::cell_libs($corner) {
        read_liberty -corner $corner $lib
    }

    # The macros have a typical view only, used at both corners.
    foreach lib $::setup::macro_libs {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------
proc load_layer_rc {} {
    global setup_dir
    source $setup_dir/rc.tcl
}

# Wire RC of the estimates before routing, scaled by kind (signal, clock)
# from the set-up's values: scales is a list of kind and factor.
proc scale_wire_rc {scales} {
    global setup_dir
    set channel [open $setup_dir/rc.tcl]
    set text [read $channel]
    close $channel
    foreach {kind scale} $scales {
        if {![regexp "set_wire_rc -$kind\\s+-resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
            error "common: no $kind wire RC in $setup_dir/rc.tcl"
        }
        set_wire_rc -$kind -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
        puts "common: $kind wire RC scaled by $scale"
    }
}

proc set_layer_adjustments {} {
    global route_adjustment
    foreach {layer value} $route_adjustment {
        set_global_routing_layer_adjustment $layer $value
    }
}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------
proc load_stage {odb} {
    global flow_dir sdc_file
    read_db $flow_dir/$odb
    if {![file exists $sdc_file]} {
        error "common: $sdc_file missing"
    }
    read_sdc $sdc_file
    load_layer_rc
}
