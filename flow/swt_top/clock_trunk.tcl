# ----------------------------------------------------------------------------
# clock_trunk.tcl  Clock trunk of swt_top along the strip and the column
# ----------------------------------------------------------------------------
# The top's rows lie only in the south strip, the west column and the
# channels, around the four lanes. A tree built over the L's bounding box
# puts its branch points inside the lanes, and legalizing them drew
# millimetre detours (2.2 ns of skew, hold misses that no buffer mended). So
# the trunk is drawn here through the rows: from the root at the clk pin, one
# branch to a tap in each region of top logic and one to each lane's clock
# pin, with repeaters every 400 um. The tree builder then makes only the trees
# below the taps and the clock gates, and clock.tcl balances the branches.
set block [ord::get_db_block]
set clk_net [$block findNet clk]
set strip_y [expr {$::swt(strip) / 2.0}]
set column_x [expr {$::swt(column) / 2.0}]
set repeat 400.0

proc ::swt_trunk_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [swt_dbu $x] [swt_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::swt_trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Region of a sink: the three parts of the strip, and the column
proc ::swt_trunk_region {x y} {
    set lane1_x [lindex [dict get $::swt(lane_origin) u_lane1] 0]
    set lane2_x [lindex [dict get $::swt(lane_origin) u_lane2] 0]
    if {$y < $::swt(strip)} {
        if {$x < $lane1_x - $::swt(channel)} { return strip_west }
        if {$x < $lane2_x - $::swt(channel)} { return strip_middle }
        return strip_east
    }
    return column
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
set regions {}
set lanes {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [swt_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [swt_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst isBlock]} {
        dict set lanes [$inst getName] [list $iterm $x $y]
    } else {
        dict lappend regions [swt_trunk_region $x $y] [list $iterm $x $y]
    }
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A branch runs from the root along the strip to the tap's x, then up the
# column or channel to its y, with a repeater every 400 um of that path.
set root_pin [[lindex [$clk_net getBTerms] 0] getBBox]
set root_x [swt_um [$root_pin xMin]]
set root [swt_trunk_cell sg13g2_buf_16 clkbuf_trunk_root $root_x $strip_y]
[$root findITerm A] connect $clk_net
set root_net [swt_trunk_net clk_trunk]
[$root findITerm X] connect $root_net

proc ::swt_trunk_branch {name root_net root_x root_y x y} {
    upvar 1 repeat repeat
    set path [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set count [expr {int(floor($length / $repeat))}]
    set driver_net $root_net
    for {set step 1} {$step <= $count} {incr step} {
        set walked [expr {$step * $repeat}]
        set leg [expr {abs($x - $root_x)}]
        if {$walked <= $leg} {
            set px [expr {$root_x + ($x > $root_x ? $walked : -$walked)}]
            set py $root_y
        } else {
            set px $x
            set py [expr {$root_y + ($y > $root_y ? 1 : -1) * ($walked - $leg)}]
        }
        set cell [swt_trunk_cell sg13g2_buf_16 clkbuf_trunk_${name}_$step $px $py]
        [$cell findITerm A] connect $driver_net
        set driver_net [swt_trunk_net clk_trunk_${name}_$step]
        [$cell findITerm X] connect $driver_net
    }
    return $driver_net
}

set ::swt(trunk_taps) {}
foreach region [dict keys $regions] {
    set sinks [dict get $regions $region]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$region eq "column"} {
        set x $column_x
    } else {
        set y $strip_y
    }
    set feed [swt_trunk_branch $region $root_net $root_x $strip_y $x $y]
    set tap [swt_trunk_cell sg13g2_buf_16 clkbuf_tap_$region $x $y]
    [$tap findITerm A] connect $feed
    set tap_net [swt_trunk_net clk_tap_$region]
    [$tap findITerm X] connect $tap_net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set ::swt(trunk_taps) $region $tap
    puts [format "clock_trunk: %-12s %3d sinks, tap at %7.1f %7.1f" $region [llength $sinks] $x $y]
}

# Each lane's clock pin gets its own branch, which clock.tcl makes early by
# the lane's own insertion delay
foreach lane [dict keys $lanes] {
    lassign [dict get $lanes $lane] iterm x y
    set x [expr {$x < $::swt(column) ? $column_x : $x - $::swt(channel) / 2.0}]
    set feed [swt_trunk_branch $lane $root_net $root_x $strip_y $x $y]
    set tap [swt_trunk_cell sg13g2_buf_16 clkbuf_tap_$lane $x $y]
    [$tap findITerm A] connect $feed
    set tap_net [swt_trunk_net clk_tap_$lane]
    [$tap findITerm X] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    dict set ::swt(trunk_taps) $lane $tap
    puts [format "clock_trunk: %-12s lane clock pin, tap at %7.1f %7.1f" $lane $x $y]
}
global_connect

# ----------------------------------------------------------------------------
# Trees below the taps and the clock gates only
# ----------------------------------------------------------------------------
set tree_nets {}
foreach region [dict keys $regions] {
    lappend tree_nets clk_tap_$region
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets ring_clk
# No non-default rule on the trees: double spacing on every clock net took the
# channels' and the column's last tracks, and global routing then gave the
# rules up net by net over many rounds.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets [join $tree_nets " "]]
puts "clock_trunk: [llength $tree_nets] nets for the tree builder"
