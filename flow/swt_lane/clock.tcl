# ----------------------------------------------------------------------------
# clock.tcl  Bank clock branch and timing repair of swt_lane
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set lead_low  0.80
set lead_high 1.00

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
proc ::swt_clock_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set total  [expr {$total + [$path arrival] * 1e9}]
    }
    return [expr {$total / [llength $pin_names]}]
}

proc ::swt_bank_lead {register_pins bank_pins} {
    estimate_parasitics -placement
    report_wns > /dev/null
    set registers [swt_clock_arrival $register_pins]
    set banks     [swt_clock_arrival $bank_pins]
    puts [format "clock: registers %.3f ns, banks %.3f ns, lead %.3f ns" $registers $banks [expr {$registers - $banks}]]
    return [expr {$registers - $banks}]
}

proc ::swt_place_cell {master_name name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::swt_connect {inst pin_name net} {
    [$inst findITerm $pin_name] connect $net
}

# ----------------------------------------------------------------------------
# Bank branch
# ----------------------------------------------------------------------------
# One buffer beside each bank drives its two clock pins, and a root buffer at
# the middle of the four drives those. Both hang on the clock net ahead of the
# tree, so the banks see about three stages where the registers see the whole
# tree.
set root_net [$block findNet $::swt(bank_clock_net)]
set bank_pins {}
set leaf_points {}
set branch_net [odb::dbNet_create $block clk_bank_branch]
$branch_net setSigType CLOCK

foreach inst_name [lsort -unique [lmap pin $::swt(bank_clock_pins) {lindex $pin 0}]] {
    set bank [$block findInst $inst_name]
    set box  [[$bank findITerm A_CLK] getBBox]
    set x [expr {[$box xMin]}]
    set y [expr {[$box yMin]}]
    set bank_box [$bank getBBox]

    # Just outside the halo, on the side of the pins
    set halo [expr {int(($::swt(bank_halo) + 2) * 1000)}]
    if {$y - [$bank_box yMin] < [$bank_box yMax] - $y} {
        set y [expr {[$bank_box yMin] - $halo}]
    } else {
        set y [expr {[$bank_box yMax] + $halo}]
    }

    set leaf_net [odb::dbNet_create $block clk_bank_$inst_name]
    $leaf_net setSigType CLOCK
    set leaf [swt_place_cell sg13g2_buf_4 clkbuf_bank_$inst_name $x $y]
    swt_connect $leaf A $branch_net
    swt_connect $leaf X $leaf_net
    foreach pin_name {A_CLK B_CLK} {
        [$bank findITerm $pin_name] connect $leaf_net
        lappend bank_pins $inst_name/$pin_name
    }
    lappend leaf_points [list $x $y]
}

set root_x [expr {[tcl::mathop::+ {*}[lmap point $leaf_points {lindex $point 0}]] / [llength $leaf_points]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap point $leaf_points {lindex $point 1}]] / [llength $leaf_points]}]
set root [swt_place_cell sg13g2_buf_16 clkbuf_bank_root $root_x $root_y]
swt_connect $root A $root_net
swt_connect $root X $branch_net
global_connect

# ----------------------------------------------------------------------------
# Lead within its window
# ----------------------------------------------------------------------------
# Each step moves the banks later by one delay cell ahead of the root until
# the lead falls inside the window. A lead too short means a tree too shallow
# for this branch, which the floorplan does not expect.
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend register_pins [get_full_name $pin]
    }
}
puts "clock: [llength $register_pins] register clock pins, [llength $bank_pins] bank clock pins"

set lead [swt_bank_lead $register_pins $bank_pins]
set branch_input [$root findITerm A]
for {set step 0} {$step < 8 && $lead > $lead_high} {incr step} {
    set delay_net [odb::dbNet_create $block clk_bank_delay_$step]
    $delay_net setSigType CLOCK
    set delay [swt_place_cell sg13g2_dlygate4sd1_1 clkdly_bank_$step $root_x [expr {$root_y + 5000 * ($step + 1)}]]
    $branch_input connect $delay_net
    swt_connect $delay A $root_net
    swt_connect $delay X $delay_net
    set branch_input [$delay findITerm A]
    global_connect
    set lead [swt_bank_lead $register_pins $bank_pins]
}
if {$lead < $lead_low || $lead > $lead_high} {
    utl::error FLW 912 [format "bank clock lead %.3f ns is outside %.2f to %.2f ns" $lead $lead_low $lead_high]
}
detailed_placement
set lead [swt_bank_lead $register_pins $bank_pins]

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here before any repair.
set ::clock_tree_built 1
source $::env(SWT_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
