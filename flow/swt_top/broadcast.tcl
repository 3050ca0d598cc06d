# ----------------------------------------------------------------------------
# broadcast.tcl  Own buffer for each lane on nets that reach several lanes
# ----------------------------------------------------------------------------
# A net that reaches several lanes (the configuration bus) has its lane pins
# in the column and the channels, level with each other. Its Steiner tree then
# crosses the lanes, where the top has no routing, and repair placed the
# tree's buffers in the column: global routing met edges of no capacity on
# every such net. Each lane's pin gets a fixed buffer of its own at the foot of
# the column or channel that leads to it, so that the net runs along the strip.
# The clock is left to the trunk.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set foot_y [expr {$::swt(strip) - 12.0}]
set row_height 3.78
set feet [dict create \
    u_lane0 [list [expr {$::swt(column) / 2.0}] $foot_y] \
    u_lane3 [list [expr {$::swt(column) / 2.0}] [expr {$foot_y - 5 * $row_height}]] \
    u_lane1 [list [expr {[lindex [dict get $::swt(lane_origin) u_lane1] 0] - $::swt(channel) / 2.0}] $foot_y] \
    u_lane2 [list [expr {[lindex [dict get $::swt(lane_origin) u_lane2] 0] - $::swt(channel) / 2.0}] $foot_y]]

# Slots six to a row around each foot, one cell width and four sites apart
set pitch [expr {[swt_um [$master getWidth]] + 4 * 0.48}]
set slots {}

# Legal site at or left of (x, y) um, in the row that holds y
proc ::swt_site_at {x y} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[swt_dbu $y] >= [$box yMin] && [swt_dbu $y] < [$box yMax] &&
            [swt_dbu $x] >= [$box xMin] && [swt_dbu $x] < [$box xMax]} {
            set site [[$row getSite] getWidth]
            set column [expr {([swt_dbu $x] - [$box xMin]) / $site}]
            return [list [expr {[$box xMin] + $column * $site}] [$box yMin] [$row getOrient]]
        }
    }
    utl::error FLW 950 "no row at $x $y um"
}

set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set lane_pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend lane_pins $iterm
        }
    }
    if {[llength $lane_pins] < 2} {
        continue
    }
    foreach iterm $lane_pins {
        set lane [[$iterm getInst] getName]
        dict incr slots $lane
        set slot [expr {[dict get $slots $lane] - 1}]
        lassign [dict get $feet $lane] foot_x lane_y
        set x [expr {$foot_x + $pitch * ($slot % 6 - 3)}]
        set y [expr {$lane_y - $row_height * ($slot / 6)}]
        lassign [swt_site_at $x $y] site_x site_y orient
        set buffer [odb::dbInst_create $block $master broadcast_$count]
        $buffer setOrient $orient
        $buffer setLocation $site_x $site_y
        $buffer setPlacementStatus FIRM
        set branch [odb::dbNet_create $block broadcast_net_$count]
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        incr count
    }
}
global_connect
puts "broadcast: $count lane pins on nets to several lanes got a buffer of their own"
