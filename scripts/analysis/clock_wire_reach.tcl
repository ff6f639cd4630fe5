# ----------------------------------------------------------------------------
# clock_wire_reach.tcl : clock nets whose loads stand far from their driver
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir ODB=stage.odb [REACH=60]
#         openroad -exit -no_init scripts/analysis/clock_wire_reach.tcl
# Reads FLOW_DIR/ODB and, for every net of signal type CLOCK with a driver,
# takes the largest Manhattan distance between the driver's and a load's
# origin. It prints the count of nets over REACH um and one line a net (lines
# "D") for the 30 farthest: distance, loads, driver master and farthest
# load. The script fails if the database has no clock net.
source flow/lib/common.tcl
read_db $flow_dir/$::env(ODB)
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 60.0}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    lassign [$driver getLocation] dx dy
    set worst 0
    set far   ""
    foreach load $loads {
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $worst} {
            set worst $distance
            set far   [$load getName]
        }
    }
    lappend rows [list [$net getName] [expr {double($worst) / $dbu}] [llength $loads] [[$driver getMaster] getName] $far]
}
if {![llength $rows]} {
    error "clock_wire_reach: no clock net with a driver in $::env(ODB)"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 1] > $reach} {
        incr over
    }
}
puts "clock_wire_reach: [llength $rows] clock nets, $over with a load over $reach um from the driver"
foreach row [lrange $rows 0 29] {
    puts [format "D %-55s %6.1f um %4d loads %-22s %s" {*}$row]
}
