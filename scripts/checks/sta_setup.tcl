# ----------------------------------------------------------------------------
# sta_setup.tcl : one mode at one corner on the final layout
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (a database, or a DEF on the platform's cells), CHECK_CORNER (SS, FF or TT), CHECK_SPEF, CHECK_SDC,
# CHECK_MACRO_LIBS ({name path} pairs), CHECK_LIBS (the corner's cell Liberty),
# CHECK_VARS (the mode's variables, {name value} pairs).

proc check_fail {message} {
    puts "RESULT FAIL $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SPEF CHECK_SDC CHECK_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
}
foreach path [concat $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file exists $path]} { check_fail "missing input $path" }
}

# cell and macro views
foreach path $::env(CHECK_LIBS) {
    read_liberty $path
}
if {[file extension $::env(CHECK_ODB)] eq ".def"} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_def $::env(CHECK_ODB)
} else {
    read_db $::env(CHECK_ODB)
}
set macro_libs [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : {}}]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        set name [$master getName]
        if {[dict exists $macro_libs $name]} {
            set path [dict get $macro_libs $name]
        } else {
            set path $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
        }
        if {![file exists $path]} { check_fail "no Liberty for macro $name ($path)" }
        read_liberty $path
    }
}

# parasitics and constraints
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_VARS)]} {
    foreach {name value} $::env(CHECK_VARS) { set ::$name $value }
}
set ::clock_tree_built 1
foreach path $::env(CHECK_SDC) {
    read_sdc $path
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
