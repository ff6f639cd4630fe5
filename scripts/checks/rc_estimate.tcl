# ----------------------------------------------------------------------------
# rc_estimate.tcl : global-route parasitic estimate with the set-up's RC
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (a globally routed database), CHECK_RC, CHECK_LIBS, CHECK_SPEF (output).
foreach name {CHECK_ODB CHECK_RC CHECK_LIBS CHECK_SPEF} {
    if {![info exists ::env($name)]} {
        puts "RESULT FAIL $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_ODB) $::env(CHECK_RC) $::env(CHECK_LIBS)] {
    if {![file exists $path]} {
        puts "RESULT FAIL missing input $path"
        exit 1
    }
}

foreach path $::env(CHECK_LIBS) {
    read_liberty $path
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_RC)
estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
puts "RESULT DONE estimate written"
