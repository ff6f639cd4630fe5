# ----------------------------------------------------------------------------
# vt_swap_probe.tcl : threshold swaps for setup, and their cost in hold
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=stage.odb openroad -exit -no_init \
#         scripts/analysis/vt_swap_probe.tcl
# Reads a globally routed database on global-route parasitics, repairs setup
# by threshold swaps alone, then takes back every swap on a path that misses
# hold at SS or FF, and prints the slack after each step (lines "T ...").
# It writes no database. It gave the figures of run 12's 5_1_grt.odb that
# the ECO section of the backend description quotes.
source flow/lib/common.tcl
source $setup_dir/cells.tcl
source $setup_dir/margins.tcl
set ::clock_tree_built 1
proc stamp {msg} { puts "T [clock format [clock seconds] -format %H:%M:%S] $msg" }
proc ws {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] { set worst [expr {min($worst,[get_property $path slack])}] }
  return $worst }
proc figs {label} { stamp "$label setup_slow [ws slow max] hold_slow [ws slow min] hold_fast [ws fast min] tns [expr {1e12*[sta::total_negative_slack_cmd max]}]" }
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
set_dont_use $::setup::dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
estimate_parasitics -global_routing
set block [ord::get_db_block]
figs before
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set hold_floor [expr {min([ws slow min], [ws fast min], 0.0)}]
repair_timing -setup -sequence vt_swap -setup_margin $::setup::margin(grt,setup) -repair_tns 100 -max_passes 1000 -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering -skip_gate_cloning -skip_buffer_removal
figs after_vt
# revert swaps on paths whose hold slack fell below the floor
for {set round 1} {$round <= 10} {incr round} {
  set reverted 0
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set was [dict get $before $name]
        if {[[$inst getMaster] getName] ne $was} {
          $inst swapMaster [[ord::get_db] findMaster $was]
          incr reverted
        }
      }
    }
  }
  stamp "round $round reverted $reverted"
  if {$reverted == 0} break
  estimate_parasitics -global_routing
  figs "after revert $round"
}
set swapped 0
dict for {name was} $before { if {[[$block findInst $name] getMaster] ne [[ord::get_db] findMaster $was]} {incr swapped} }
stamp "swapped kept $swapped"
figs final
