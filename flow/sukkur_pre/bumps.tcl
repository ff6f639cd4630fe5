# ----------------------------------------------------------------------------
# bumps.tcl : bump feed points on the M9 straps for sign-off
# ----------------------------------------------------------------------------
# Writes the [power] sources of the sign-off configuration from the grid in
# the database. BUMP_ODB names the database (default 6_final.odb) and
# BUMP_OUT the file (default signoff/sukkur_pre.power.toml).
source flow/lib/block.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb_name [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "6_final.odb"}]
read_db $flow_dir/$odb_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Two rows along the long axis at a quarter and three quarters of the die
# height, which leaves no point of the core further than a quarter height
# from a row. In each row the bumps follow the M9 straps, so VDD and VSS
# alternate and each rail's bumps stand one strap pitch (50 um) apart.
set pad_size   16.0
set point_step 4.0
set rows [list [expr {$die_y0 + 0.25 * ($die_y1 - $die_y0)}] \
               [expr {$die_y0 + 0.75 * ($die_y1 - $die_y0)}]]

proc m9_straps {net_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bumps: no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} {
        error "bumps: $net_name has no M9 strap"
    }
    return [lsort -real -index 0 $straps]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A pad stands over each bundle of M9 straps of its net, centred on the
# bundle, and is modelled by points at a 4 um step along the centre line of
# every strap of the bundle under the pad's 16 um square.
# The sign-off configuration includes the file. It is committed, and a
# rebuild on the frozen outline writes it unchanged.
set out_file [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "signoff/sukkur_pre.power.toml"}]
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Written by flow/sukkur_pre/bumps.tcl from the final grid: two bump rows, 16 um pads on the M9 straps"
puts $out "\[power\]"
set half [expr {$pad_size / 2.0}]
set summary {}
foreach net {VDD VSS} {
    set points {}
    set bumps  0
    set bundles {}
    set bundle  {}
    foreach strap [m9_straps $net] {
        set centre_x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
        if {[llength $bundle] && $centre_x - [lindex $bundle 0 0] > $pad_size} {
            lappend bundles $bundle
            set bundle {}
        }
        lappend bundle [list $centre_x {*}[lrange $strap 2 3]]
    }
    lappend bundles $bundle
    foreach row_y $rows {
        foreach bundle $bundles {
            set pad_x [expr {([lindex $bundle 0 0] + [lindex $bundle end 0]) / 2.0}]
            set pad_points {}
            foreach strap $bundle {
                lassign $strap centre_x y0 y1
                if {abs($centre_x - $pad_x) > $half || $row_y - $half < $y0 || $row_y + $half > $y1} {
                    continue
                }
                for {set offset [expr {-$half}]} {$offset <= $half + 1e-6} {set offset [expr {$offset + $point_step}]} {
                    lappend pad_points [format {["M9", %.3f, %.3f]} $centre_x [expr {$row_y + $offset}]]
                }
            }
            if {[llength $pad_points]} {
                incr bumps
                lappend points {*}$pad_points
            }
        }
    }
    if {$bumps == 0} {
        error "bumps: no $net strap passes under a bump row"
    }
    puts $out "sources.$net = \["
    puts $out "    [join $points ",\n    "],"
    puts $out "\]"
    lappend summary [format "%-4s %3d bumps %4d points" $net $bumps [llength $points]]
}
close $out
foreach line $summary {
    puts "bumps: $line"
}
puts "bumps: rows at y = [format %.3f [lindex $rows 0]] and [format %.3f [lindex $rows 1]] um, written to $out_file"
