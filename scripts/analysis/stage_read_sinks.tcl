# ----------------------------------------------------------------------------
# stage_read_sinks.tcl : where the read data of each staging bank goes
# ----------------------------------------------------------------------------
# Run as: FLOW_BLOCK=flow/sukkur_pre FLOW_DIR=dir STAGE=4_cts.odb
#         openroad -exit -no_init scripts/analysis/stage_read_sinks.tcl
# Reads FLOW_DIR/STAGE and, for each staging bank, takes the loads of its
# read-data nets (u_streamer.g_stage[k].u_bankb.rdata[*]) and prints one line
# a bank and cell kind (master without its flavour): the count of loads, the
# minimum, quartiles and maximum of their x in um, and how many stand more
# than 50 um from the bank's pin face along the long axis. Lines start "S".
# The script fails if a bank has no read-data net.
source flow/lib/common.tcl
load_stage $::env(STAGE)
set block [ord::get_db_block]
foreach k {0 1} {
    foreach b {0 1} {
        set macro [$block findInst "u_streamer.g_stage\\\[$k\\\].u_bank$b.u_macro"]
        if {$macro eq "NULL"} {
            error "stage_read_sinks: no macro for staging bank $k.$b"
        }
        set box  [$macro getBBox]
        # The pin face is the vertical edge that faces the channel: the east
        # edge of a bank in MY, the west edge of one in R0.
        if {[$macro getOrient] eq "MY"} {
            set face [expr {[$box xMax] / 1000.0}]
        } else {
            set face [expr {[$box xMin] / 1000.0}]
        }
        set kinds [dict create]
        set nets 0
        foreach net [$block getNets] {
            if {![regexp "^u_streamer.g_stage..$k...u_bank$b.rdata" [$net getName]]} {
                continue
            }
            incr nets
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {$inst eq $macro} {
                    continue
                }
                set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
                lassign [$inst getLocation] x y
                dict lappend kinds $kind [expr {$x / 1000.0}]
            }
        }
        if {$nets == 0} {
            error "stage_read_sinks: no read-data net of staging bank $k.$b"
        }
        dict for {kind xs} $kinds {
            set xs [lsort -real $xs]
            set n  [llength $xs]
            set far 0
            foreach x $xs {
                if {abs($x - $face) > 50.0} {
                    incr far
                }
            }
            puts [format "S bank %d.%d face %7.1f %-10s %5d loads  x %6.1f %6.1f %6.1f %6.1f %6.1f  far %5d" \
                $k $b $face $kind $n [lindex $xs 0] [lindex $xs [expr {$n / 4}]] \
                [lindex $xs [expr {$n / 2}]] [lindex $xs [expr {3 * $n / 4}]] [lindex $xs end] $far]
        }
    }
}
