# ----------------------------------------------------------------------------
# mutate.tcl : one planted fault in a copy of the placed database
# ----------------------------------------------------------------------------
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "mutate: no instance matches $pattern"
}

switch $::env(MUTATION) {
    macro_orient {
        # A staging bank turned so that its pins face away from its channel
        set inst [first_inst *streamer*bank1*]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
    macro_outside {
        # A record bank pushed past the west die edge
        set inst [first_inst *scoreboard*bank0*]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 5000}] $y
    }
    pin_side {
        # A register-file pin moved to the west edge
        set bpin [lindex [[$block findBTerm {rf_rd_data[0]}] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 0 60000 240 60024
    }
    chain_break {
        # One scan input left open
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                [$inst findITerm SI] disconnect
                break
            }
        }
    }
    default {
        error "mutate: unknown mutation $::env(MUTATION)"
    }
}
write_db $::env(SELFTEST_OUT)
