# ----------------------------------------------------------------------------
# floorplan.tcl  Macro queries, placement and keep-outs
# ----------------------------------------------------------------------------

proc swt_find_insts {master_pattern inst_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [string match $inst_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc swt_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc swt_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lower-left corner of the placed outline at (x, y) in um, then FIRM
proc swt_place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [swt_dbu $x] [swt_dbu $y]
    set box [$inst getBBox]
    set dx [expr {[swt_dbu $x] - [$box xMin]}]
    set dy [expr {[swt_dbu $y] - [$box yMin]}]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + $dx}] [expr {[lindex [$inst getLocation] 1] + $dy}]
    $inst setPlacementStatus FIRM
    utl::info FLW 910 [format "%s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Hard placement keep-out band of the given width around an instance, clipped to the core
proc swt_halo {inst width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set margin [swt_dbu $width]
    set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
    set bands [list \
        [list $x0 $y0 $x1 [$box yMin]] \
        [list $x0 [$box yMax] $x1 $y1] \
        [list $x0 [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] $x1 [$box yMax]]]
    foreach band $bands {
        lassign $band left bottom right top
        if {$right > $left && $top > $bottom} {
            odb::dbBlockage_create $block $left $bottom $right $top
        }
    }
}

# Rows of the site inside {x0 y0 x1 y1} um and the core, on the core's grid, oriented by row parity
proc swt_rows {site box} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [$site getWidth]
    set height [$site getHeight]
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, [swt_um [$core xMin]])}]
    set y0 [expr {max($y0, [swt_um [$core yMin]])}]
    set x1 [expr {min($x1, [swt_um [$core xMax]])}]
    set y1 [expr {min($y1, [swt_um [$core yMax]])}]
    set first_site [expr {int(ceil(double([swt_dbu $x0] - [$core xMin]) / $width))}]
    set last_site  [expr {int(floor(double([swt_dbu $x1] - [$core xMin]) / $width))}]
    set first_row  [expr {int(ceil(double([swt_dbu $y0] - [$core yMin]) / $height))}]
    set last_row   [expr {int(floor(double([swt_dbu $y1] - [$core yMin]) / $height))}]
    set sites [expr {$last_site - $first_site}]
    if {$sites <= 0} return
    for {set row $first_row} {$row < $last_row} {incr row} {
        set x [expr {[$core xMin] + $first_site * $width}]
        set y [expr {[$core yMin] + $row * $height}]
        odb::dbRow_create $block "ROW_${row}_$first_site" $site $x $y [expr {$row % 2 ? "MX" : "R0"}] \
            HORIZONTAL $sites $width
    }
}

# Area in um2 of the union of rectangles {x0 y0 x1 y1}, by sweeping x
proc swt_union_area {boxes} {
    set edges {}
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -real -unique $edges]
    set area 0.0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set covered 0.0
        set reach -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$high <= $reach} continue
            set covered [expr {$covered + $high - max($low, $reach)}]
            set reach $high
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}
