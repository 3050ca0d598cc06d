# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, scan and layer targets of a level
# ----------------------------------------------------------------------------
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/floorplan.tcl
source $root/flow/lib/scan.tcl

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set config $::env(CONFIG)
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name  $detail"
    } else {
        incr failed
        puts "FAIL  $name  $detail"
    }
}

# Settings of a make file, "NAME = value" with or without export
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} { return $value }
    return ""
}

proc near {a b} { return [expr {abs($a - $b) < 0.01}] }

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_box [list [swt_um [$core xMin]] [swt_um [$core yMin]] [swt_um [$core xMax]] [swt_um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc box_um {box} {
    return [list [swt_um [$box xMin]] [swt_um [$box yMin]] [swt_um [$box xMax]] [swt_um [$box yMax]]]
}

proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { return [box_um $shape] }
    }
    return {}
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    return $layers
}

proc signal_bterms {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend found $bterm }
    }
    return $found
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
    set box [pin_box $bterm]
    if {$box eq {}} { return none }
    lassign $box x0 y0 x1 y1
    lassign [box_um [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
    if {[near $x0 $dx0]} { return west }
    if {[near $x1 $dx1]} { return east }
    if {[near $y0 $dy0]} { return south }
    if {[near $y1 $dy1]} { return north }
    return inside
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [swt_um [expr {([$box xMin] + [$box xMax]) / 2}]] [swt_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc std_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [swt_um [$master getWidth]] * [swt_um [$master getHeight]]}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [setting $config MAX_ROUTING_LAYER]
set low_layer [setting $config MIN_ROUTING_LAYER]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$top_layer eq "Metal5" && $low_layer in $metals}] routing_layers \
    "signals on $low_layer to $top_layer, limit Metal1 to Metal5"
set stray {}
foreach bterm [signal_bterms] {
    foreach layer [pin_layers $bterm] {
        if {$layer ni $metals} { lappend stray "[$bterm getName] on $layer" }
    }
}
verdict [expr {![llength $stray]}] pin_layers "[llength $stray] signal pins above Metal5 [lrange $stray 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc check_chains {indices} {
    set chains [swt_trace_chains]
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[swt_is_flop [[$inst getMaster] getName]]} { incr flops }
    }
    set lengths {}
    set open {}
    set total 0
    foreach index $indices {
        lassign [expr {[dict exists $chains $index] ? [dict get $chains $index] : {0 0}}] length reached
        lappend lengths $length
        incr total $length
        if {!$length || !$reached} { lappend open $index }
    }
    verdict [expr {![llength $open]}] scan_chains \
        "[llength $indices] chains on scan_in [join $indices ,], lengths [join $lengths ,], open or empty: [join $open ,]"
    verdict [expr {$total == $flops}] scan_coverage "$total of $flops flops on the chains"
}

# ----------------------------------------------------------------------------
# swt_lane
# ----------------------------------------------------------------------------
if {$level eq "swt_lane"} {
    set halo [setting $config LANE_BANK_HALO]
    set banks [swt_find_insts RM_IHPSG13_2P_256x32* *u_bank_d?_w?*]
    verdict [expr {[llength $banks] == 4}] bank_count "[llength $banks] banks found by master and instance pattern"

    # Orientation, edges and columns
    set column_x {}
    foreach bank $banks {
        regexp {u_bank_d([01])_w([01])} [$bank getName] -> depth half
        lassign [box_um [$bank getBBox]] x0 y0 x1 y1
        set orient [$bank getOrient]
        if {$depth == 0} {
            verdict [expr {$orient eq "R0" && [near $y1 $core_y1]}] bank_d0_w$half \
                "north row: $orient, top edge $y1 against core $core_y1 (R0, flush)"
        } else {
            verdict [expr {$orient eq "MX" && [near $y0 $core_y0]}] bank_d1_w$half \
                "south row: $orient, bottom edge $y0 against core $core_y0 (MX, flush)"
        }
        dict lappend column_x $half $x0
    }
    dict for {half xs} $column_x {
        verdict [expr {[llength $xs] == 2 && [near [lindex $xs 0] [lindex $xs 1]]}] column_w$half "banks at x $xs"
    }
    if {[dict exists $column_x 0] && [dict exists $column_x 1]} {
        verdict [expr {[lindex [dict get $column_x 0] 0] < [lindex [dict get $column_x 1] 0]}] columns "w0 west of w1"
    }

    # Utilization at the floorplan
    set keepouts {}
    foreach bank $banks {
        lassign [box_um [$bank getBBox]] x0 y0 x1 y1
        lappend keepouts [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
                               [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
    }
    set blocked [swt_union_area $keepouts]
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
    set cells [std_cells]
    if {$stage eq "floorplan"} {
        set utilization [expr {[area_of $cells] / $free}]
        verdict [expr {abs($utilization - 0.52) <= 0.02}] utilization \
            [format "%.4f of the core less banks and keep-outs, target 0.52 +/- 0.02" $utilization]
    }

    # Cells clear of banks, and of their keep-outs once legal
    if {$stage ne "floorplan"} {
        set areas {}
        foreach bank $banks { lappend areas [box_um [$bank getBBox]] }
        if {$stage eq "placed"} { set areas $keepouts }
        set intruders {}
        foreach inst $cells {
            foreach area $areas {
                if {[inside [centre $inst] $area]} { lappend intruders [$inst getName]; break }
            }
        }
        # Global placement is not legal yet, so a few cells may still overlap there
        set allowed [expr {$stage eq "placed" ? 0 : [llength $cells] / 200}]
        verdict [expr {[llength $intruders] <= $allowed}] keepouts \
            "[llength $intruders] cells inside a bank[expr {$stage eq "placed" ? " or its keep-out" : ""}], $allowed allowed [lrange $intruders 0 2]"
    }

    if {$stage ne "floorplan"} {
        # Pins on the west edge of the band
        set band_low  [expr {$core_y0 + [swt_um [[[lindex $banks 0] getMaster] getHeight]]}]
        set band_high [expr {$core_y1 - [swt_um [[[lindex $banks 0] getMaster] getHeight]]}]
        set wrong {}
        set placed 0
        foreach bterm [signal_bterms] {
            set box [pin_box $bterm]
            if {$box eq {}} {
                lappend wrong [$bterm getName]
                continue
            }
            incr placed
            set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
            if {[pin_edge $bterm] ne "west" || $y < $band_low || $y > $band_high} {
                lappend wrong [$bterm getName]
            }
        }
        verdict [expr {$placed > 0 && ![llength $wrong]}] pin_sides \
            "$placed placed pins, [llength $wrong] off the west edge of the band [lrange $wrong 0 4]"

        check_chains {0 1 2 3}
    }
}

# ----------------------------------------------------------------------------
# swt_top
# ----------------------------------------------------------------------------
if {$level eq "swt_top"} {
    foreach name {LANE_WIDTH LANE_HEIGHT TOP_STRIP_HEIGHT} {
        set value [setting $root/flow/swt_lane/outline.mk $name]
        if {$value eq ""} { set value [setting $root/flow/swt_top/outline.mk $name] }
        set ::env($name) $value
    }
    foreach name {TOP_COLUMN TOP_CHANNEL TOP_MARGIN TOP_MERGE_WIDTH} { set ::env($name) [setting $config $name] }
    source $root/flow/swt_top/setup.tcl
    lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
    set keepout [list $::swt(keepout_x) $::swt(keepout_y) $die_x1 $die_y1]

    # Lanes at their derived origins
    set lanes [swt_find_insts swt_lane u_lane?]
    verdict [expr {[llength $lanes] == 4}] lane_count "[llength $lanes] lanes found by master and instance pattern"
    foreach lane $lanes {
        lassign [dict get $::swt(lane_origin) [$lane getName]] x y
        lassign [box_um [$lane getBBox]] x0 y0 x1 y1
        set clear [expr {$x1 <= [lindex $keepout 0] || $y1 <= [lindex $keepout 1]}]
        verdict [expr {[near $x0 $x] && [near $y0 $y] && $clear}] [$lane getName] \
            "at $x0 $y0, derived $x $y, [expr {$clear ? "clear of" : "inside"}] the memory-controller keep-out"
    }

    # Memory-controller keep-out on every layer
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [box_um [$obstruction getBBox]]
        if {[near [lindex $box 0] [lindex $keepout 0]] && [near [lindex $box 1] [lindex $keepout 1]]} {
            lappend layers [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set routing {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
    }
    set missing {}
    foreach layer $routing { if {$layer ni $layers} { lappend missing $layer } }
    verdict [expr {![llength $missing]}] keepout_layers "routing obstructions over the keep-out, missing on: $missing"
    if {$stage ne "floorplan"} {
        set intruders {}
        foreach inst [std_cells] {
            if {[inside [centre $inst] $keepout]} { lappend intruders [$inst getName] }
        }
        verdict [expr {![llength $intruders]}] keepout_cells "[llength $intruders] cells inside the keep-out [lrange $intruders 0 2]"
    }

    if {$stage ne "floorplan"} {
        # I/Q order on the south edge, each group under the west end of its lane
        set spans {}
        foreach group {iq3 iq0 iq1 iq2} {
            set xs {}
            set edges {}
            foreach bterm [signal_bterms] {
                if {![string match ${group}_* [$bterm getName]]} continue
                set box [pin_box $bterm]
                lappend edges [pin_edge $bterm]
                if {$box ne {}} { lappend xs [lindex $box 0] [lindex $box 2] }
            }
            set low  [expr {[llength $xs] ? [tcl::mathfunc::min {*}$xs] : -1}]
            set high [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] : -1}]
            if {$group eq "iq3"} {
                set foot [list 0 $::swt(column)]
            } else {
                set x [lindex [dict get $::swt(lane_origin) u_lane[string index $group 2]] 0]
                set foot [list $x [expr {$x + $::swt(lane_width) / 4}]]
            }
            set south [expr {[llength $edges] && [lsort -unique $edges] eq "south"}]
            verdict [expr {$south && $low >= [lindex $foot 0] && $high <= [lindex $foot 1]}] pins_$group \
                [format "%d pins on %s, x %.1f to %.1f, foot %.1f to %.1f" [llength $edges] [lsort -unique $edges] $low $high {*}$foot]
            lappend spans $low $high
        }
        verdict [expr {$spans eq [lsort -real $spans]}] pins_iq_order "iq3, iq0, iq1, iq2 from west to east"

        # Clock and reset at the foot of the u_lane0 to u_lane1 channel
        set lane1_x [lindex [dict get $::swt(lane_origin) u_lane1] 0]
        set wrong {}
        foreach name {clk rst_n} {
            set bterm [$block findBTerm $name]
            set box [pin_box $bterm]
            if {$box eq {} || [pin_edge $bterm] ne "south" || [lindex $box 0] < $lane1_x - $::swt(channel) || [lindex $box 2] > $lane1_x} {
                lappend wrong $name
            }
        }
        verdict [expr {![llength $wrong]}] pins_clock "clk and rst_n in the u_lane0 to u_lane1 channel, wrong: $wrong"

        # Each lane's scan ports beside its west edge: lanes 0 to 2 on the
        # south edge within their foot, u_lane3 on the west edge beside it
        set wrong {}
        set count 0
        foreach bterm [signal_bterms] {
            if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit] || $bit >= 16} continue
            incr count
            set lane [expr {$bit / 4}]
            lassign [dict get $::swt(lane_origin) u_lane$lane] x y
            set box [pin_box $bterm]
            if {$box eq {}} {
                lappend wrong [$bterm getName]
            } elseif {$lane < 3} {
                if {[pin_edge $bterm] ne "south" || [lindex $box 0] < $x || [lindex $box 2] > $x + $::swt(lane_width) / 4} {
                    lappend wrong [$bterm getName]
                }
            } elseif {[pin_edge $bterm] ne "west" || [lindex $box 1] < $y || [lindex $box 3] > $y + $::swt(lane_height)} {
                lappend wrong [$bterm getName]
            }
        }
        verdict [expr {$count == 32 && ![llength $wrong]}] pins_scan_lanes "$count lane scan pins, [llength $wrong] away from their lane [lrange $wrong 0 4]"

        # Stream, ring and the top's own scan ports on the west edge beside the merge
        set wrong {}
        set count 0
        foreach bterm [signal_bterms] {
            set name [$bterm getName]
            if {![regexp {^(axis_|ring_in|ring_out|scan_en|scan_mode|scan_in\[1[6-9]\]|scan_out\[1[6-9]\])} $name]} continue
            incr count
            set box [pin_box $bterm]
            if {$box eq {} || [pin_edge $bterm] ne "west" || [lindex $box 3] > $::swt(strip)} { lappend wrong [$bterm getName] }
        }
        verdict [expr {$count && ![llength $wrong]}] pins_west "$count stream, ring and scan pins, [llength $wrong] off the west edge of the strip [lrange $wrong 0 4]"

        # Merge region density
        set region [list 0 0 $::swt(merge_width) $::swt(strip)]
        set inside {}
        foreach inst [std_cells] {
            if {[inside [centre $inst] $region]} { lappend inside $inst }
        }
        set rows_area 0.0
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] x0 y0 x1 y1
            set x1 [expr {min($x1, $::swt(merge_width))}]
            if {$y1 <= $::swt(strip) && $x1 > $x0} { set rows_area [expr {$rows_area + ($x1 - $x0) * ($y1 - $y0)}] }
        }
        set density [expr {$rows_area > 0 ? [area_of $inside] / $rows_area : 1.0}]
        verdict [expr {$density <= 0.60}] merge_density \
            [format "%.3f of the rows in x 0 to %g, y 0 to %g, limit 0.60" $density $::swt(merge_width) $::swt(strip)]

        check_chains {16 17 18 19}
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
