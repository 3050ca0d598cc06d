# ----------------------------------------------------------------------------
# antenna.tcl  Diodes at the lanes' edges ahead of global routing
# ----------------------------------------------------------------------------
# The lane's abstract carries no antenna data, so the router cannot see the
# gates inside a lane that a top net reaches, nor the lane driver that
# discharges a top net. Each lane input pin and each top gate that a lane
# drives gets a diode of its own beside it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc ::swt_add_diode {block master net x y} {
    set count [llength [$block getInsts]]
    set inst  [odb::dbInst_create $block $master antenna_lane_$count]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "swt_lane"} {
        continue
    }
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            swt_add_diode $block $master $net [$box xMin] [$box yMin]
            incr diodes
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getInst] isBlock]} {
                continue
            }
            set location [[$load getInst] getLocation]
            swt_add_diode $block $master $net [lindex $location 0] [lindex $location 1]
            incr diodes
        }
    }
}
puts "antenna: $diodes diodes at lane pins and lane loads"

global_connect
detailed_placement
check_placement -verbose
