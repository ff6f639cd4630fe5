# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a database, without physical cells
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_VERILOG (output).
foreach name {CHECK_ODB CHECK_VERILOG} {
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
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_VERILOG)
puts "RESULT DONE [llength [[ord::get_db_block] getInsts]] instances"
