# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF and netlist
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/kit.tcl

set ::clock_tree_built 1
load_stage 5_3_eco.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled, widest cell first, with the set-up's decaps and then
# its fillers. The fillers alone would take about a million instances. A gap
# takes a cell of its neighbours' threshold implant, so the lists are
# repeated in every flavour that the design uses.
set fillers {}
foreach filler [concat $::setup::decaps $::setup::fillers] {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $filler -> stem
    foreach vt $::setup::vt_all {
        lappend fillers $stem$vt
    }
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# A net named as an instance cannot stand in a Verilog netlist, and the
# trunk of runs up to 07 named its buffers and nets alike, so such nets are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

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
