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
    macro_outside {
        set bank [first_inst *u_bank_d1_w0*]
        lassign [$bank getLocation] x y
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {$x - 20000}] $y
        $bank setPlacementStatus FIRM
    }
    macro_overlap {
        set bank [first_inst *u_bank_d0_w1*]
        lassign [$bank getLocation] x y
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {$x - 100000}] $y
        $bank setPlacementStatus FIRM
    }
    macro_grid {
        set bank [first_inst *u_bank_d0_w0*]
        lassign [$bank getLocation] x y
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {$x + 1}] $y
        $bank setPlacementStatus FIRM
    }
    macro_status {
        [first_inst *u_bank_d1_w1*] setPlacementStatus PLACED
    }
    macro_orient {
        set bank [first_inst *u_bank_d0_w0*]
        $bank setPlacementStatus PLACED
        $bank setOrient R90
        $bank setPlacementStatus FIRM
    }
    supply_open {
        [[first_inst *u_bank_d0_w0*] findITerm VDDARRAY!] disconnect
    }
    supply_net {
        set vdd [$block findNet VDD]
        foreach inst [$block getInsts] {
            set ground [$inst findITerm VSS]
            if {![[$inst getMaster] isBlock] && $ground ne "NULL" && [$ground getNet] ne "NULL"} {
                $ground disconnect
                $ground connect $vdd
                break
            }
        }
    }
    grid_gap {
        set box [[first_inst *u_bank_d0_w0*] getBBox]
        foreach wire [[$block findNet VDD] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
    }
    default { error "unknown fault $fault" }
}
write_db $::env(BAD_ODB)
