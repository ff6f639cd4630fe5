# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
read_db $flow_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# M6 and M8 both run east to west, so each M8 strap lies in the gap between
# two M6 pairs and joins the M5 straps that cross it by V5 to V7 stacks. M7
# carries no power strap. M9 lies under the bump columns, three straps under
# each pad, since no M9 strap may be wider than 2 um and one 1.6 um strap a
# column dropped 2.85% of VDD on run 08. pdngen leaves out straps set 3 um
# apart, so they stand 6 um apart.
foreach net {VDD VSS} {
    add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_width -pitch $m8_pitch \
        -offset [dict get $m8_offset $net]
    foreach shift $m9_bundle {
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $m9_pitch \
            -offset [expr {[dict get $m9_offset $net] + $shift}]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Bounded to eight rows, each M5 to M8 stack spans 0.578 um of cuts and an M6
# pad of 0.600 um, under the 0.640 um that M6 allows across its length. A
# stack sized to the 1.6 um M8 strap breaks that limit, and its V7 array
# overhangs the V6 array's M7 pad with no end enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros bring VDD and VSS on M4 across their width, so the core M5
# straps reach them through V4 only.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M6 straps cut over the staging and record banks
# ----------------------------------------------------------------------------
# M6 is the only horizontal signal layer over a bank, and its straps took
# 14% of the M6 tracks where a staging bank stands over a record bank, the
# narrowest cross-section of the core (run 08's global route). The grid is
# laid again with an M6 obstruction over each strap's width across these
# banks, and the obstructions are removed after it. The M5 to M8 stacks over
# the banks stay, since the obstructions miss their M6 pads.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set strap_min [expr {100 * [$block getDbUnitsPerMicron]}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > $strap_min} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}

pdngen -ripup
set m6   [$tech findLayer M6]
set keep [expr {[$tech getManufacturingGrid] * 10}]
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $staging_master $record_master]} {
        continue
    }
    set bank [$inst getBBox]
    foreach strap $straps {
        lassign $strap y0 y1
        if {$y1 < [$bank yMin] || $y0 > [$bank yMax]} {
            continue
        }
        lappend obstructions [odb::dbObstruction_create $block $m6 [$bank xMin] [expr {$y0 - $keep}] \
                                  [$bank xMax] [expr {$y1 + $keep}]]
    }
}
pdngen
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "pdn: M6 straps cut over [llength $obstructions] bank crossings"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
load_layer_rc
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $flow_dir/2_pdn.odb
