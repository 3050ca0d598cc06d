# ----------------------------------------------------------------------------
# check_placed.tcl  Macro legality and supply connections of a level
# ----------------------------------------------------------------------------
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/floorplan.tcl

set level   $::env(LEVEL)
set stage   $::env(STAGE)
set reports $::env(REPORTS)
set passed  0
set failed  0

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

proc outline {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# The first few of a list, after a colon
proc first {items} {
    if {![llength $items]} { return "" }
    return ": [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}]"
}

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set expected [dict get {swt_lane 4 swt_top 4} $level]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == $expected}] macro_count \
    "[llength $macros] block instances, $expected expected[first [lmap macro $macros {$macro getName}]]"

# Status, core, grid and orientation
set unfixed {}
set outside {}
set off_grid {}
set turned {}
foreach macro $macros {
    set name [$macro getName]
    set master [$macro getMaster]
    set status [$macro getPlacementStatus]
    if {$status ni {FIRM LOCKED}} { lappend unfixed "$name $status" }

    lassign [outline $macro] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend outside $name
    }

    lassign [$macro getLocation] x y
    foreach value [list $x $y $x0 $y0 $x1 $y1] {
        if {$value % $grid} {
            lappend off_grid $name
            break
        }
    }

    # Rotations are refused even where the LEF allows them, because the macro
    # power grids of both levels are drawn for unrotated supply pins.
    set legal R0
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {[$macro getOrient] ni $legal} { lappend turned "$name [$macro getOrient] (legal: $legal)" }
}
verdict [expr {![llength $unfixed]}] macro_status "[llength $unfixed] macros not FIRM or LOCKED[first $unfixed]"
verdict [expr {![llength $outside]}] macro_core "[llength $outside] macros reach outside the core[first $outside]"
verdict [expr {![llength $off_grid]}] macro_grid \
    "[llength $off_grid] macros off the [swt_um $grid] um manufacturing grid[first $off_grid]"
verdict [expr {![llength $turned]}] macro_orient "[llength $turned] macros in an illegal orientation[first $turned]"

# Keep-outs: placement blockages, obstructions and instance halos
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list "" "[expr {[$blockage isSoft] ? "soft" : "hard"}] blockage" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepouts [list "" "[[$box getTechLayer] getName] obstruction" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    lassign [outline $macro] x0 y0 x1 y1
    lappend keepouts [list [$macro getName] "halo of [$macro getName]" \
        [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]]
}

set clashes {}
foreach macro $macros {
    set name [$macro getName]
    set box [outline $macro]
    foreach other $macros {
        if {[string compare [$other getName] $name] > 0 && [overlap $box [outline $other]]} {
            lappend clashes "$name on [$other getName]"
        }
    }
    foreach keepout $keepouts {
        lassign $keepout owner label area
        if {$owner ne $name && [overlap $box $area]} { lappend clashes "$name on a $label" }
    }
}
verdict [expr {![llength $clashes]}] macro_overlap \
    "[llength $clashes] overlaps of a macro with another or with [llength $keepouts] keep-outs[first $clashes]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_net {POWER VDD GROUND VSS}
set pins 0
set open {}
set open_macros {}
set open_masters {}
set wrong {}
set bare {}
foreach inst [$block getInsts] {
    set types {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        lappend types $type
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend open $pin
            dict incr open_masters [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} { lappend open_macros $pin }
        } elseif {[$net getName] ne [dict get $supply_net $type]} {
            lappend wrong "$pin on [$net getName]"
        }
    }
    if {"POWER" ni $types || "GROUND" ni $types} { lappend bare [$inst getName] }
}
set by_master [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $open_masters] {format "%s %d" $master $count}]
set detail "[llength $open] of $pins supply pins on no net"
if {[llength $open]} { append detail ", by cell[first $by_master]" }
if {[llength $open_macros]} { append detail ", on macros[first $open_macros]" }
verdict [expr {![llength $open]}] supply_open $detail
verdict [expr {![llength $wrong]}] supply_nets "[llength $wrong] power pins off VDD or ground pins off VSS[first $wrong]"
verdict [expr {![llength $bare]}] supply_pins "[llength $bare] instances without both a power and a ground pin[first $bare]"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Cells sit off the rails until detailed placement, so earlier stages judge
# only the grid and the fixed instances (-floorplanning).
set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
set macro_names [lmap macro $macros {$macro getName}]
file mkdir $reports
foreach net {VDD VSS} {
    set report $reports/grid_$net.rpt
    file delete $report
    set status [catch {check_power_grid -net $net -error_file $report {*}$options} message]
    set shapes 0
    set insts {}
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            if {[string match "*Unconnected shape*" $line]} { incr shapes }
            if {[regexp {srcs: inst:(\S+)} $line -> inst]} { lappend insts [string map {\\ {}} $inst] }
        }
        close $handle
    }
    set unreached [lmap inst $insts {expr {$inst in $macro_names ? $inst : [continue]}}]
    verdict [expr {!$status && !$shapes && ![llength $insts]}] grid_$net \
        "check_power_grid [expr {$status ? "fails ($message)" : "passes"}], $shapes unconnected shapes,\
        [llength $insts] unconnected instances, [llength $unreached] of them macros[first $unreached]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
