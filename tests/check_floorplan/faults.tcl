# ----------------------------------------------------------------------------
# faults.tcl  Deliberately wrong copies of the lane's placed database
# ----------------------------------------------------------------------------
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

switch $fault {
    orientation {
        set bank [first_inst *u_bank_d1_w0*]
        $bank setPlacementStatus PLACED
        $bank setOrient R0
    }
    pin_side {
        set bterm [$block findBTerm in_valid]
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [$shape getTechLayer]
                set die [$block getDieArea]
                odb::dbBPin_destroy $pin
                set moved [odb::dbBPin_create $bterm]
                set x [expr {([$die xMin] + [$die xMax]) / 2}]
                odb::dbBox_create $moved $layer $x [expr {[$die yMax] - 200}] [expr {$x + 200}] [$die yMax]
                $moved setPlacementStatus PLACED
                break
            }
            break
        }
    }
    keepout {
        set bank [first_inst *u_bank_d0_w1*]
        set box [$bank getBBox]
        foreach inst [lrange [$block getInsts] 0 200] {
            if {![[$inst getMaster] isBlock]} {
                $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    chain {
        foreach inst [$block getInsts] {
            set scan_in [$inst findITerm SCD]
            if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
                break
            }
        }
    }
    utilization {
        set count 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [incr count] % 4 == 0} { odb::dbInst_destroy $inst }
        }
    }
    default { error "unknown fault $fault" }
}
write_db $::env(BAD_ODB)
