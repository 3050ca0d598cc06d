# ----------------------------------------------------------------------------
# outline.tcl  Die outline less a corner keep-out
# ----------------------------------------------------------------------------
# Prints the points of the die outline in um on one line. A hard placement
# blockage in the north-east corner of the die, such as the top's
# memory-controller keep-out, is cut out of it, so the outline is an L.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set corners {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
        error "hard blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] is not in the die's north-east corner"
    }
    lappend corners $box
}

set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
switch [llength $corners] {
    0 { set points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] }
    1 {
        set keepout [lindex $corners 0]
        set points [list $x0 $y0 $x1 $y0 $x1 [$keepout yMin] [$keepout xMin] [$keepout yMin] [$keepout xMin] $y1 $x0 $y1]
    }
    default { error "[llength $corners] corner blockages in [$block getName]" }
}

set words {}
foreach {x y} $points {
    lappend words [format "%g,%g" [expr {$x / $scale}] [expr {$y / $scale}]]
}
puts "outline $words"
