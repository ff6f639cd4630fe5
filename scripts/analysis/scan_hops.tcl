# ----------------------------------------------------------------------------
# scan_hops.tcl : scan hops by clock leaf, with hold slack at SI
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=stage.odb [CHAINS=scan_chains_cts.txt]
#         openroad -exit -no_init scripts/analysis/scan_hops.tcl
# Reads a tree database on the tree stage's scaled placement estimates and
# writes one line a hop to FLOW_DIR/reports/scan_hops.txt: chain, flops,
# same leaf net (1) or not, capture minus launch clock arrival at SS, and
# the hold slack at the capturing SI pin, in ps.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
load_stage $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
scale_wire_rc $tree_wire_scale
estimate_parasitics -placement

set block  [ord::get_db_block]
set chains [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "scan_chains.txt"}]
set same   0
set other  0
set same_failing  0
set other_failing 0
set previous ""

set channel [open $flow_dir/reports/$chains]
set lines [split [read $channel] \n]
close $channel
set out [open $flow_dir/reports/scan_hops.txt w]
foreach line $lines {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        set previous ""
        continue
    }
    if {![regexp {^\s+(first|next|plain)\s+(\S+)$} $line -> role name]} {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            error "scan_hops: cannot read '$line'"
        }
        continue
    }
    set inst    [$block findInst $name]
    set leaf    [[[$inst findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set slack   [get_property [get_pins $name/SI] slack_min]
    if {$previous ne ""} {
        lassign $previous last_name last_leaf last_arrival
        set same_leaf [expr {$leaf eq $last_leaf}]
        if {$same_leaf} {
            incr same
            if {$slack < 15} {
                incr same_failing
            }
        } else {
            incr other
            if {$slack < 15} {
                incr other_failing
            }
        }
        puts $out [format "%d %s %s %d %.1f %s" $chain $last_name $name $same_leaf \
            [expr {$arrival - $last_arrival}] $slack]
    }
    set previous [list $name $leaf $arrival]
}
close $out
puts "hops: same leaf $same (hold slack under 15: $same_failing), other leaf $other (hold slack under 15: $other_failing)"
