# ----------------------------------------------------------------------------
# clock.tcl  Branch balance and timing repair of swt_top on the built tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tolerance 0.25

# The tree builder names a cloned clock gate clone_1_ and its output net
# clonenet_1_, each followed by the original's full name, separators
# included. A SPEF reader on the database then looks for them in a hierarchy
# and misses them, leaving those clock nets without wire load, so both are
# renamed flat.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clone_* $name] && [string first / $name] >= 0} {
        $inst rename [string map {/ _} $name]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clonenet_* $name] && [string first / $name] >= 0} {
        $net rename [string map {/ _} $name]
    }
}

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

# Sign-off pin of a placed instance's terminal, found through its net
proc ::swt_sta_pin {iterm} {
    foreach pin [get_pins -of_objects [sta::find_net [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    utl::error FLW 941 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::swt_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
}

proc ::swt_clock_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# New buffer ahead of some loads of a clock net
proc ::swt_clock_buffer {net loads master name} {
    insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] \
        -load_pins [lmap iterm $loads { swt_sta_pin $iterm }] -location [swt_centre $loads] \
        -buffer_name $name -net_name ${name}_net
}

# ----------------------------------------------------------------------------
# Fanout and long leaves
# ----------------------------------------------------------------------------
# The tree builder gives a root up to 16 branches, twice IHP's fanout limit.
# Such a net's loads are split by position into groups of at most 8, each
# behind a buffer of the driver's own master. A clock gate that drives more
# than 8 registers itself takes sg13g2_buf_8 buffers, since a gate is no
# buffer.
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set loads [swt_clock_loads $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength $loads] <= 8} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        set master sg13g2_buf_8
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        swt_clock_buffer $net [lrange $loads $first [expr {$first + $size - 1}]] $master clkfan_$split
        incr split
    }
    puts "clock: [$net getName] had [llength $loads] loads, split into $groups"
}

# A register placed far from its leaf buffer sees a slow clock edge at the
# typical corner (256 ps on the first routed top, against 150). Registers
# more than 300 um from their leaf driver get a buffer of their own beside
# them.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set far_limit 300.0
set far 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distant {}
    foreach iterm [swt_clock_loads $net] {
        lassign [$iterm getAvgXY] found x y
        if {[dict exists $register_pins $iterm] && abs($x - $driver_x) + abs($y - $driver_y) > $far_limit * 1000} {
            lappend distant $iterm
        }
    }
    while {[llength $distant]} {
        lassign [[lindex $distant 0] getAvgXY] found x0 y0
        set group {}
        set rest {}
        foreach iterm $distant {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $x0) + abs($y - $y0) < 100000 && [llength $group] < 8} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        swt_clock_buffer $net $group sg13g2_buf_8 clkfar_$far
        incr far
        set distant $rest
    }
}
puts "clock: $split fanout buffers, $far buffers beside distant registers"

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
set arrivals [swt_branch_arrivals $lane_insertion]
puts "clock: balanced, [join [lmap {name time} $arrivals {format {%s %.3f} $name $time}] {, }]"

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# The tree builder balances neither gated against free branches nor the
# leaves below one tap, and on the first routed top the port registers'
# arrivals spread over 1.6 ns. So every leaf net whose registers are on
# average more than the tolerance ahead of the latest lane gets one delay
# cell ahead of its driver, step by step. Where the driver also feeds other
# clock cells, the registers get a delay cell and a buffer of their own.
proc ::swt_leaf_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock] || [swt_tap_of $iterm] eq ""} {
            continue
        }
        dict lappend sums [[$iterm getNet] getName] [swt_pin_arrival $pin]
    }
    return [dict map {net values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

set target [tcl::mathfunc::max {*}[lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} { dict get $arrivals $lane }]]
set leaf_tolerance 0.2
for {set step 0} {$step < 12} {incr step} {
    set leaves [swt_leaf_arrivals]
    set early [dict filter $leaves script {net time} {expr {$target - $time > $leaf_tolerance}}]
    set times [dict values $leaves]
    puts [format "clock: leaf step %d, %d leaves from %.3f to %.3f ns, %d early of target %.3f" $step \
        [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $early] $target]
    if {![dict size $early]} {
        break
    }
    set index 0
    foreach name [dict keys $early] {
        set net [$block findNet $name]
        set loads [swt_clock_loads $net]
        set registers [lmap iterm $loads { expr {[dict exists $register_pins $iterm] ? $iterm : [continue]} }]
        set driver [[$net getFirstOutput] getInst]
        set cell clkdly_leaf_${step}_$index
        incr index
        if {[llength $registers] == [llength $loads]} {
            set input [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
            swt_clock_buffer [$input getNet] [list $input] sg13g2_dlygate4sd1_1 $cell
        } else {
            swt_clock_buffer $net $registers sg13g2_dlygate4sd1_1 $cell
            swt_clock_buffer [[lindex $registers 0] getNet] $registers sg13g2_buf_8 ${cell}_buffer
        }
    }
    global_connect
}
detailed_placement
set leaves [swt_leaf_arrivals]
set times [dict values $leaves]
puts [format "clock: leaves balanced, %d leaves from %.3f to %.3f ns" [dict size $leaves] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here before any repair.
set ::clock_tree_built 1
source $::env(SWT_SDC)

# The tree builder moves each clock gate to the middle of its registers, and
# clones a gate whose registers lie far apart, which leaves the gates' enable
# nets several hundred micrometres long. Slew and load are repaired here,
# ahead of timing, since the flow's next repair of them is at global routing.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
