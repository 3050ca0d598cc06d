# ----------------------------------------------------------------------------
# strap_ends.tcl  Feed points at the ends of the top's TopMetal2 straps
# ----------------------------------------------------------------------------
# Prints the [power] table of signoff/swt_top.toml: one source at each end of
# every TopMetal2 strap, where the SoC's grid joins the block.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

puts "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
            foreach x [list [expr {[$box xMin] / $scale + 1.0}] [expr {[$box xMax] / $scale - 1.0}]] {
                lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
            }
        }
    }
    puts "sources.$net_name = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
