# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF and netlist
# ----------------------------------------------------------------------------
source flow/common.tcl
source $setup_dir/cells.tcl

set ::clock_tree_built 1
load_stage 5_3_eco.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled with the plain fillers. The set-up's decaps are left
# out here: they carry M1 shapes, and dropped in after routing they can
# break spacing to the routed wires. Static drop does not count them.
filler_placement -prefix FILLER_ $::setup::fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        incr fill
    }
}
puts "finish: $fill fill cells"
report_design_area
