# ----------------------------------------------------------------------------
# mutate.tcl : one planted fault in a copy of the placed database
# ----------------------------------------------------------------------------
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "mutate: no macro matches $pattern"
}

switch $::env(MUTATION) {
    macro_orient {
        # A staging bank turned so that its pins face away from its channel
        set inst [first_inst *streamer*bank1*]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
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
    pin_slice {
        # A register-file pin of slice 0 moved over the channel of slice 1
        set from [lindex [[lindex [[$block findBTerm {rf_rd_data[256]}] getBPins] 0] getBoxes] 0]
        set bpin [lindex [[$block findBTerm {rf_rd_data[0]}] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [$from xMin] [$from yMin] [$from xMax] [$from yMax]
    }
    pin_over_bank {
        # An issue-stage pin moved over the middle of the low slot bank
        set bank [[first_inst *u_slot_low*] getBBox]
        set bpin [lindex [[$block findBTerm iss_ready] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set shift [expr {([$bank xMin] + [$bank xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
        set edges [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$edges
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
