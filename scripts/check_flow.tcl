# ----------------------------------------------------------------------------
# check_flow.tcl : constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

set failures 0
proc verdict {item ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "check_flow: %-14s %-4s %s" $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# The functional mode's constraints are judged, as sign-off reads them. The
# flow's own repair constraints leave scan_en free and without a budget, so
# the scan-enable pins are endpoints without a clock there, and sign-off
# holds scan_en constant in both of its modes.
set odb $::env(CHECK_ODB)
set sdc_file $func_sdc_file
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
if {![file exists $odb] || ![file exists $sdc_file]} {
    puts "check_flow: FAIL missing $odb or $sdc_file"
    exit 1
}
read_db $odb
load_layer_rc

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The markers bound the warnings that check_flow.sh reads for objects that
# the constraints name and the design lacks.
puts "check_flow: constraints begin"
read_sdc $sdc_file
puts "check_flow: constraints end"

estimate_parasitics -placement
set setup_report $report_dir/check_flow_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set findings {}
set channel [open $setup_report]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend findings [string trim $line]
    }
}
close $channel
verdict constrained [expr {[llength $findings] == 0}] \
    [expr {[llength $findings] ? "[llength $findings] lines in $setup_report: [lindex $findings 0]" : "check_setup clean"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set die    [$block getDieArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend problems "$name unplaced"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend problems "$name off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {[llength $problems] == 0 && [llength $macros] > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros inside the die, on grid, apart"}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# CI stops at global placement, where the cells stand off the rows. With
# CHECK_LEGAL set, the copy in memory is legalised without repair and its
# supplies connected as in the place stage, since check_placement, the rail
# pins and the floorplan check's halo hold only for cells in rows. The copy
# is written to CHECK_LEGAL for the floorplan check.
set legal_odb [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : ""}]
set legalised ""
if {$legal_odb ne ""} {
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    set_placement_padding -global -left $place_pad -right $place_pad
    set status [catch {detailed_placement} message]
    verdict legalise [expr {$status == 0}] [expr {$status ? "detailed_placement: $message" : "global placement legalised without repair"}]
    global_connect
    set legalised ", legalised copy"
}

set status [catch {check_placement -verbose} message]
verdict placement [expr {$status == 0}] [expr {$status ? "check_placement: $message" : "check_placement clean$legalised"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins without a net"

foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    verdict grid_$net [expr {$status == 0}] [expr {$status ? $message : "check_power_grid clean"}]
}

if {$legal_odb ne ""} {
    write_db $legal_odb
}

if {$failures > 0} {
    puts "check_flow: FAIL $failures checks"
    exit 1
}
puts "check_flow: tcl checks passed"
