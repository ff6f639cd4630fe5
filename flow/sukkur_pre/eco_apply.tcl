# ----------------------------------------------------------------------------
# eco_apply.tcl : the ECO's threshold swaps written into the routed database
# ----------------------------------------------------------------------------
# Run by eco.tcl in a session of its own. Reads 5_route.odb and
# reports/eco_swaps.txt (instance and new master, one a line), swaps each
# master, and fails if a swap changes anything but the threshold flavour or
# if a net loses its wires. Writes 5_3_eco.odb and the slack after the swaps
# to reports/eco.rpt, on the parasitics that eco.tcl names in ECO_SPEF_SLOW
# and ECO_SPEF_FAST, read before the SDC and again after it.
source flow/lib/common.tcl

set ::clock_tree_built 1
read_db $flow_dir/5_route.odb
set block [ord::get_db_block]
set out   $report_dir/eco.rpt

# Nets of two pins or more without detailed wires
proc unwired_nets {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

proc flavour_base {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

set unwired [unwired_nets]
set channel [open $report_dir/eco_swaps.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set swapped 0
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: $name or $master_name not found"
    }
    if {[flavour_base [[$inst getMaster] getName]] ne [flavour_base $master_name]} {
        error "eco_apply: $name would change from [[$inst getMaster] getName] to $master_name"
    }
    if {![$inst swapMaster $master]} {
        error "eco_apply: $name cannot take $master_name"
    }
    incr swapped
}
if {[unwired_nets] != $unwired} {
    error "eco_apply: nets without wires went from $unwired to [unwired_nets]"
}
write_db $flow_dir/5_3_eco.odb

# Slack of the written database
load_layer_rc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

proc worst_slack_at {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco_apply: no $side path at $corner"
    }
    return $worst
}
set channel [open $out a]
puts $channel [format "%-24s %8d" "swaps written" $swapped]
puts $channel [format "%-24s %8d" "nets without wires" [unwired_nets]]
puts $channel [format "%-12s setup_wns_slow %8.1f  hold_wns_slow %8.1f  hold_wns_fast %8.1f  setup_tns %10.1f" \
    after [worst_slack_at slow max] [worst_slack_at slow min] [worst_slack_at fast min] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $channel
