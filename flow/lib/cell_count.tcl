# ----------------------------------------------------------------------------
# cell_count.tcl  Cell counts and areas of a synthesized netlist
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

#                 flop              scan twin
array set twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set groups {}
if {[info exists ::env(GROUPS)]} { set groups $::env(GROUPS) }
foreach key {cells buffers ties tie_loads flops gates macros std_area buffer_area tie_area macro_area scan_delta} {
    set count($key) 0
}
foreach pattern $groups { set group_area($pattern) 0.0 }

# Census
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [master_area $master]
    incr count(cells)
    if {[$master isBlock]} {
        incr count(macros)
        set count(macro_area) [expr {$count(macro_area) + $area}]
        continue
    }
    set count(std_area) [expr {$count(std_area) + $area}]
    set placed_area $area
    if {[info exists twin($name)]} { set placed_area [master_area [$db findMaster $twin($name)]] }
    foreach pattern $groups {
        if {[string match $pattern [$inst getName]]} {
            set group_area($pattern) [expr {$group_area($pattern) + $placed_area}]
        }
    }
    if {[string match sg13g2_buf_* $name]} {
        incr count(buffers)
        set count(buffer_area) [expr {$count(buffer_area) + $area}]
    } elseif {[string match sg13g2_tie* $name]} {
        incr count(ties)
        set count(tie_area) [expr {$count(tie_area) + $area}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr count(tie_loads) [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
    } elseif {[string match sg13g2_*lgcp* $name]} {
        incr count(gates)
    } elseif {[string match sg13g2_*df* $name]} {
        incr count(flops)
        if {[info exists twin($name)]} {
            set count(scan_delta) [expr {$count(scan_delta) + [master_area [$db findMaster $twin($name)]] - $area}]
        }
    }
}

# One tie cell for each load after repair_tie_fanout, no ABC buffers, every flop scanned
set tie_cell_area [expr {$count(ties) ? $count(tie_area) / $count(ties) : 0.0}]
set floorplan_area [expr {$count(std_area) - $count(buffer_area) + $count(scan_delta) \
    + ($count(tie_loads) - $count(ties)) * $tie_cell_area}]

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "design           [$block getName]"
puts $report "cells            $count(cells)"
puts $report "logic_cells      [expr {$count(cells) - $count(buffers) - $count(ties) - $count(macros)}]"
puts $report "abc_buffers      $count(buffers)"
puts $report "tie_cells        $count(ties)"
puts $report "tie_loads        $count(tie_loads)"
puts $report "flops            $count(flops)"
puts $report "clock_gates      $count(gates)"
puts $report "macros           $count(macros)"
puts $report [format "std_area_um2     %.1f" $count(std_area)]
puts $report [format "buffer_area_um2  %.1f" $count(buffer_area)]
puts $report [format "macro_area_um2   %.1f" $count(macro_area)]
puts $report [format "scan_delta_um2   %.1f" $count(scan_delta)]
puts $report [format "floorplan_area_um2 %.1f" $floorplan_area]
foreach pattern $groups {
    puts $report [format "group_area_um2   %s %.1f" $pattern $group_area($pattern)]
}
close $report
