# ----------------------------------------------------------------------------
# extract.tcl : OpenRCX extraction of the routed database
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF (output), CHECK_RULES.
foreach name {CHECK_ODB CHECK_SPEF CHECK_RULES} {
    if {![info exists ::env($name)]} {
        puts "RESULT FAIL $name is not set"
        exit 1
    }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_RULES)] {
    if {![file exists $path]} {
        puts "RESULT FAIL missing input $path"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
puts "RESULT DONE [llength [get_nets *]] nets"
