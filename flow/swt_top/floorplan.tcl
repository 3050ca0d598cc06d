# ----------------------------------------------------------------------------
# floorplan.tcl  Lanes, keep-outs, pins and scan cells of swt_top
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [swt_um [$die xMax]]
set die_y [swt_um [$die yMax]]

# Lanes
set lanes [swt_find_insts swt_lane u_lane?]
if {[llength $lanes] != 4} {
    utl::error FLW 930 "found [llength $lanes] lanes of master swt_lane, not 4"
}
foreach lane $lanes {
    lassign [dict get $::swt(lane_origin) [$lane getName]] x y
    swt_place_macro $lane $x $y R0
}

# Memory-controller keep-out on every layer
set keepout [list [swt_dbu $::swt(keepout_x)] [swt_dbu $::swt(keepout_y)] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# Channels between lanes, for routes and buffers only
set lane0_x [lindex [dict get $::swt(lane_origin) u_lane0] 0]
set lane1_x [lindex [dict get $::swt(lane_origin) u_lane1] 0]
set lane2_x [lindex [dict get $::swt(lane_origin) u_lane2] 0]
set lane_top [expr {$::swt(strip) + $::swt(lane_height)}]
set channels [list \
    [list [expr {$lane1_x - $::swt(channel)}] $::swt(strip) $lane1_x $lane_top] \
    [list [expr {$lane2_x - $::swt(channel)}] $::swt(strip) $lane2_x $lane_top] \
    [list $lane0_x $lane_top [expr {$lane0_x + $::swt(lane_width)}] [expr {$lane_top + $::swt(channel)}]]]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [swt_dbu $x0] [swt_dbu $y0] [swt_dbu $x1] [swt_dbu $y1]]
    $blockage setSoft
}

# Rows only in the strip, the west column and the channels between the lanes
# of the long arm, one site and one row clear of the lanes so that no rail
# meets a lane's own. The channel under u_lane3 gets none, since the grid can
# reach its rails only through the lanes' TopMetal1.
set site  [[lindex [$block getRows] 0] getSite]
set step  [swt_um [$site getWidth]]
set row   [swt_um [$site getHeight]]
foreach old [$block getRows] { odb::dbRow_destroy $old }
swt_rows $site [list 0 0 $die_x [expr {$::swt(strip) - $row}]]
swt_rows $site [list 0 [expr {$::swt(strip) - $row}] [expr {$::swt(column) - $step}] $die_y]
foreach channel [lrange $channels 0 1] {
    lassign $channel x0 y0 x1 y1
    swt_rows $site [list [expr {$x0 + $step}] [expr {$y0 - $row}] [expr {$x1 - $step}] $y1]
}

# Column at 30 % at most. Left free, the placer spilled 1,132 of the merge's
# cells up the column beside the west pins, and 420 nets then crossed from
# the strip into a column that carries about 250 tracks upward. The column's
# own logic, the transport stages of u_lane0 and u_lane3, needs under 10 %.
# The limit is soft, since the legalizer takes a hard one as no sites at all.
set column_limit [odb::dbBlockage_create $block 0 [swt_dbu $::swt(strip)] [swt_dbu $::swt(column)] [$die yMax]]
$column_limit setMaxDensity 30
$column_limit setSoft

# I/Q pins on the south edge, each under the west end of its lane
set_io_pin_constraint -pin_names [get_ports {iq3_*}] -region bottom:5-[expr {$::swt(column) - 5}]
foreach lane {0 1 2} {
    set x [lindex [dict get $::swt(lane_origin) u_lane$lane] 0]
    set_io_pin_constraint -pin_names [get_ports "iq${lane}_*"] -region bottom:[expr {$x + 10}]-[expr {$x + 210}]
}

# Clock and reset at the foot of the u_lane0 to u_lane1 channel
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region bottom:[expr {$lane1_x - $::swt(channel) + 5}]-[expr {$lane1_x - 5}]

# Each lane's scan ports beside its own west edge, where the lane has its
# pins, so that a chain input crosses no arm of the L
foreach lane {0 1 2} {
    set x [lindex [dict get $::swt(lane_origin) u_lane$lane] 0]
    set_io_pin_constraint -pin_names [swt_scan_ports [swt_lane_scan_bits $lane]] -region bottom:[expr {$x + 230}]-[expr {$x + 330}]
}
set y [lindex [dict get $::swt(lane_origin) u_lane3] 1]
set_io_pin_constraint -pin_names [swt_scan_ports [swt_lane_scan_bits 3]] -region left:[expr {$y + 10}]-[expr {$y + 110}]

# Stream, ring and the top's own scan ports on the west edge beside the merge
set west [concat [get_ports {axis_* ring_* scan_en scan_mode}] [swt_scan_ports {16 17 18 19}]]
set_io_pin_constraint -pin_names $west -region left:5-[expr {$::swt(strip) - 5}]

# Scan cells, before the power grid
swt_scan_replace
