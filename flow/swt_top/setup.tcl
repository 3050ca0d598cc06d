# ----------------------------------------------------------------------------
# setup.tcl  Settings shared by the swt_top hook scripts
# ----------------------------------------------------------------------------
set ::swt(root) [file normalize [file join [file dirname [info script]] .. ..]]
source $::swt(root)/flow/lib/floorplan.tcl
source $::swt(root)/flow/lib/scan.tcl

# Regions of the L, um
set ::swt(lane_width)   $::env(LANE_WIDTH)
set ::swt(lane_height)  $::env(LANE_HEIGHT)
set ::swt(strip)        $::env(TOP_STRIP_HEIGHT)
set ::swt(column)       $::env(TOP_COLUMN)
set ::swt(channel)      $::env(TOP_CHANNEL)
set ::swt(margin)       $::env(TOP_MARGIN)
set ::swt(merge_width)  $::env(TOP_MERGE_WIDTH)

# Lane origins: three in the long arm, u_lane3 above u_lane0
set pitch [expr {$::swt(lane_width) + $::swt(channel)}]
set ::swt(lane_origin) [list \
    u_lane0 [list $::swt(column) $::swt(strip)] \
    u_lane1 [list [expr {$::swt(column) + $pitch}] $::swt(strip)] \
    u_lane2 [list [expr {$::swt(column) + 2 * $pitch}] $::swt(strip)] \
    u_lane3 [list $::swt(column) [expr {$::swt(strip) + $::swt(lane_height) + $::swt(channel)}]]]
unset pitch

# Memory-controller keep-out, to the north-east corner of the die
set ::swt(keepout_x) [expr {$::swt(column) + $::swt(lane_width) + $::swt(margin)}]
set ::swt(keepout_y) [expr {$::swt(strip) + $::swt(lane_height) + $::swt(margin)}]

# Scan chains by clock domain, one scan_in/scan_out index each
set ::swt(chains)       {clk {16 17 18} ring_clk {19}}
set ::swt(scan_enable)  scan_en

# Scan ports of the given chain indices, inputs and outputs
proc swt_scan_ports {bits} {
    set names {}
    foreach bit $bits {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return [get_ports $names]
}

proc swt_lane_scan_bits {lane} {
    return [list [expr {4 * $lane}] [expr {4 * $lane + 1}] [expr {4 * $lane + 2}] [expr {4 * $lane + 3}]]
}
