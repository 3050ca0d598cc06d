# ----------------------------------------------------------------------------
# clock.tcl  Branch balance and timing repair of swt_top on the built tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tolerance 0.15

# ----------------------------------------------------------------------------
# Branch arrivals
# ----------------------------------------------------------------------------
# A region's arrival is the mean clock arrival of its registers at the slow
# corner. A lane's is its clock pin's arrival plus the lane's own insertion
# delay, the max_clock_tree_path of its slow timing view.
proc ::swt_view_insertion {} {
    foreach lib $::env(SLOW_LIB_FILES) {
        if {[string match *swt_lane_slow.lib $lib]} {
            set text [read [set file [open $lib]]]
            close $file
            if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
                return $value
            }
        }
    }
    utl::error FLW 940 "no max_clock_tree_path in the lane's slow view"
}

proc ::swt_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
}

proc ::swt_branch_arrivals {lane_insertion} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set region [swt_trunk_region [swt_um $x] [swt_um $y]]
        dict lappend sums $region [swt_pin_arrival $pin]
    }
    set arrivals {}
    dict for {region values} $sums {
        if {[dict exists $::swt(trunk_taps) $region]} {
            dict set arrivals $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        dict set arrivals $lane [expr {[swt_pin_arrival [get_pins $lane/clk]] + $lane_insertion}]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each step puts one delay cell ahead of every tap that is more than the
# tolerance early against the latest branch.
set lane_insertion [swt_view_insertion]
puts [format "clock: lane insertion %.3f ns from its slow view" $lane_insertion]

for {set step 0} {$step < 16} {incr step} {
    set arrivals [swt_branch_arrivals $lane_insertion]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock: step $step, [join [lmap {name time} $arrivals {format {%s %.3f} $name $time}] {, }]"
    set early [dict keys [dict filter $arrivals script {name time} {expr {$latest - $time > $tolerance}}]]
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set tap [dict get $::swt(trunk_taps) $name]
        set input [$tap findITerm A]
        set feed [$input getNet]
        lassign [$tap getLocation] x y
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] clkdly_${name}_$step]
        $cell setLocation $x [expr {$y + 4000}]
        $cell setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clk_delay_${name}_$step]
        $delayed setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $delayed
        $input disconnect
        $input connect $delayed
    }
    global_connect
}
detailed_placement
set arrivals [swt_branch_arrivals $lane_insertion]
puts "clock: balanced, [join [lmap {name time} $arrivals {format {%s %.3f} $name $time}] {, }]"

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
