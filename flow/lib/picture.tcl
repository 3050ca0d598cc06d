# ----------------------------------------------------------------------------
# picture.tcl  Outline, macros, keep-outs and cells as boxes
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind box} {
    global scale
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set lines [list [box_line outline [$block getDieArea]]]

# Keep-outs
foreach blockage [$block getBlockages] {
    lappend lines [box_line [expr {[$blockage isSoft] ? "soft" : "keepout"}] [$blockage getBBox]]
}
foreach obstruction [$block getObstructions] {
    lappend lines [box_line obstruction [$obstruction getBBox]]
}

# Macros and placed cells
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lappend lines [box_line [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]]
}

set handle [open $::env(SHAPES) w]
puts $handle [join $lines \n]
close $handle
utl::info FLW 950 "[llength $lines] boxes of [$block getName] in $::env(SHAPES)"
