# ----------------------------------------------------------------------------
# port_registers.tcl  Registers on timed port paths of one sign-off mode
# ----------------------------------------------------------------------------
# A register counts when a timed path runs from an input port to any of its
# pins (data, scan enable, reset or clock gate enable), or from it to an
# output port. The list goes to the ECO, which skews none of them.
set mode $::env(SIGNOFF_MODE)
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
set_propagated_clock [all_clocks]

set flops {}
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
set registers {}
set by_pin {}
set limit 1000000

# From the inputs, by the pin that each path ends on
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count $limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin is_port] || ![dict exists $flops $cell]} continue
    dict set registers $cell 1
    dict incr by_pin [get_property $pin lib_pin_name]
}

# To the outputs
set launching 0
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $limit \
        -endpoint_path_count $limit -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin is_port] || ![dict exists $flops $cell]} continue
    dict set registers $cell 1
    incr launching
}

puts [format "port registers %s: %d of %d registers" $mode [dict size $registers] [dict size $flops]]
dict for {pin count} $by_pin {
    puts [format "port registers %s: %6d input paths end on pin %s" $mode $count $pin]
}
puts [format "port registers %s: %6d output paths start at registers" $mode $launching]

# The union of the modes, and this mode's own list
foreach {name access} [list $::env(PORT_REGISTERS) a [file rootname $::env(PORT_REGISTERS)]_$mode.txt w] {
    set file [open $name $access]
    foreach cell [lsort [dict keys $registers]] {
        puts $file $cell
    }
    close $file
}
