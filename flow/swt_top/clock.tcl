# ----------------------------------------------------------------------------
# clock.tcl  Branch balance and timing repair of swt_top on the built tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tolerance 0.25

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

# Tap above a register's clock pin, found by walking up through the clock
# buffers, delay cells and gates to a tap's net
proc ::swt_tap_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        set tap [string range $name 8 end]
        if {[string match clk_tap_* $name] && [dict exists $::swt(trunk_taps) $tap]} {
            return $tap
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc ::swt_branch_arrivals {lane_insertion} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock]} {
            continue
        }
        set tap [swt_tap_of $iterm]
        if {$tap ne ""} {
            dict lappend sums $tap [swt_pin_arrival $pin]
        }
    }
    set arrivals {}
    dict for {tap values} $sums {
        dict set arrivals $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        dict set arrivals $lane [expr {[swt_pin_arrival [get_pins $lane/clk]] + $lane_insertion}]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each step puts one delay cell (about 0.2 ns) ahead of every tap that is
# more than the tolerance early against the latest branch. A tolerance above
# one step keeps a delayed branch from overtaking the others, which then
# chased it up in the first runs.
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
