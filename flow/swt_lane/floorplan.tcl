# ----------------------------------------------------------------------------
# floorplan.tcl  Banks, keep-outs, pins and scan cells of swt_lane
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set west  [swt_um [$core xMin]]
set east  [swt_um [$core xMax]]
set south [swt_um [$core yMin]]
set north [swt_um [$core yMax]]

# Banks
set banks [swt_find_insts $::swt(bank_master) $::swt(bank_pattern)]
if {[llength $banks] != $::swt(bank_count)} {
    utl::error FLW 920 "found [llength $banks] banks matching $::swt(bank_pattern), not $::swt(bank_count)"
}

# bank(d,w): depth half d picks the row, width half w the column
set width  [swt_um [[[lindex $banks 0] getMaster] getWidth]]
set height [swt_um [[[lindex $banks 0] getMaster] getHeight]]
foreach bank $banks {
    if {![regexp {u_bank_d([01])_w([01])} [$bank getName] -> depth half]} {
        utl::error FLW 921 "bank [$bank getName] names no depth and width half"
    }
    set x [expr {$half == 0 ? $west : $east - $width}]
    if {$depth == 0} {
        swt_place_macro $bank $x [expr {$north - $height}] R0
    } else {
        swt_place_macro $bank $x $south MX
    }
    swt_halo $bank $::swt(bank_halo)
}

# Pins on the west edge of the datapath band
set band_low  [expr {$south + $height + $::swt(bank_halo)}]
set band_high [expr {$north - $height - $::swt(bank_halo)}]
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
}
set_io_pin_constraint -pin_names $signals -region left:$band_low-$band_high

# Scan cells, before the power grid
swt_scan_replace
