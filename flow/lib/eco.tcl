# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on a routed database
# ----------------------------------------------------------------------------
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Worst setup and hold of each corner, with the endpoint
proc report_slack {stage} {
    foreach {side corner} {max slow max fast min slow min fast} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts [format "eco %-6s %-5s %-4s      none" $stage $check $corner]
            continue
        }
        puts [format "eco %-6s %-5s %-4s %9.4f ns  %s" $stage $check $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts [format "eco %-6s setup TNS %9.4f ns" $stage [total_negative_slack -max]]
    puts [format "eco %-6s hold TNS  %9.4f ns" $stage [total_negative_slack -min]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Decap cells break rule M1.b of the kit's deck. The list is checked here,
# ahead of the long steps.
set fill $::env(FILL_CELLS)
if {[lsearch -glob $fill *decap*] >= 0} {
    error "FILL_CELLS holds decap cells ($fill), which break rule M1.b"
}

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [env_or ADDITIONAL_SLOW_LIBS {}] { read_liberty -corner slow $lib }
foreach lib [env_or ADDITIONAL_FAST_LIBS {}] { read_liberty -corner fast $lib }

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] spef.tcl]
set block [ord::get_db_block]
source [env_or LAYER_PARASITICS_FILE $platform/setRC.tcl]

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A SPEF of another level would leave most nets bare without an error
foreach corner {slow fast} {
    set spef $::env(ECO_[string toupper $corner]_SPEF)
    set design [lindex [exec grep -m1 {^\*DESIGN } $spef] 1]
    if {$design ne [$block getName]} {
        error "$spef holds $design, not [$block getName]"
    }
    read_spef_checked -corner $corner $spef
}

report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

# Cells and nets before the repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
}

if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------
# Port budgets and sign-off's port skew limit (0.5 ns) count from the mean
# clock arrival of the port registers of mode func. The flow balances the
# tree on estimates, and a leaf that lands more than the margin late is moved
# here, on extracted wires, to an earlier net of the buffer and delay chain
# above it: the net that brings its registers nearest the mean. The ring
# domain's registers have a clock of their own and are left out.
proc ::eco_clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
}

# Timing pin of a database pin, whose name escapes the brackets
proc ::eco_sta_pin {iterm} {
    return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
}

set align_margin [env_or ECO_PORT_SKEW_MARGIN 0.35]
set clock_pins {}
set file [open [file rootname $::env(ECO_PORT_REGISTERS)]_func.txt]
foreach name [split [string trim [read $file]] "\n"] {
    if {[string match u_ring/* $name] || [string match u_reset_ring/* $name]} continue
    set pin [sta::find_pin $name/CLK]
    if {$pin ne "NULL"} { dict set clock_pins $name/CLK [sta::sta_to_db_pin $pin] }
}
close $file
sta::worst_slack_cmd max
set arrivals [dict map {name iterm} $clock_pins { eco_clock_arrival [sta::find_pin $name] }]
if {[dict size $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "eco: %d port register clock pins, mean arrival %.3f ns, from %.3f to %.3f ns" [dict size $arrivals] \
        $mean [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

    # Late leaves, by the net that drives their clock pins
    set late {}
    dict for {name time} $arrivals {
        if {$time - $mean > $align_margin} {
            dict lappend late [[[dict get $clock_pins $name] getNet] getName] $time
        }
    }
    dict for {leaf times} $late {
        set leaf_net [$block findNet $leaf]
        set driver [[$leaf_net getFirstOutput] getInst]
        set input [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$input eq "NULL"} continue
        set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set base [eco_clock_arrival [eco_sta_pin $input]]

        # Nets up the chain of single-input clock cells, with their arrival
        set best ""
        set best_error [expr {abs($now - $mean)}]
        set net [$input getNet]
        for {set depth 0} {$depth < 24} {incr depth} {
            set up_driver [$net getFirstOutput]
            if {$up_driver eq "NULL"} break
            set up [$up_driver getInst]
            if {[$up isBlock]} break
            set up_input [$up findITerm A]
            if {$up_input eq "NULL" || [$up_input getNet] eq "NULL"} break
            set net [$up_input getNet]
            set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
            if {$loads >= 8} continue
            set moved [expr {$now - ($base - [eco_clock_arrival [eco_sta_pin $up_input]])}]
            if {abs($moved - $mean) < $best_error} {
                set best $net
                set best_error [expr {abs($moved - $mean)}]
                set best_time $moved
            }
        }
        if {$best eq ""} {
            puts [format "eco: port register leaf %s at %.3f ns has no earlier net in reach" $leaf $now]
            continue
        }
        set old [$input getNet]
        $input disconnect
        $input connect $best
        puts [format "eco: port register leaf %s moved from %s to %s, %.3f to about %.3f ns" $leaf \
            [$old getName] [$best getName] $now $best_time]
    }
}

# Slew and load limits first, where the level asks for them. Routed nets are
# judged on the extracted wires, new ones on estimates (EST-0027 warns of it).
# The repair counts antenna diodes as fanout, which sign-off does not, and
# split the reset trees with small buffers that then missed recovery. A net
# over the fanout limit of 8 only by its diodes is left untouched.
if {[env_or ECO_REPAIR_DESIGN 0]} {
    set untouched {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads 0
        set diodes 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            incr loads
            if {[string match *antenna* [[[$term getInst] getMaster] getName]]} { incr diodes }
        }
        if {$loads > 8 && $loads - $diodes <= 8} {
            set_dont_touch [sta::find_net [$net getName]]
            lappend untouched $net
        }
    }
    puts "eco: [llength $untouched] nets over the fanout limit only by their diodes left untouched"
    repair_design -slew_margin 10 -cap_margin 20 -verbose
    foreach net $untouched {
        unset_dont_touch [sta::find_net [$net getName]]
    }
}

# Setup, then hold
set footprint [expr {[env_or MATCH_CELL_FOOTPRINT 0] ? "-match_cell_footprint" : ""}]
set setup_margin [env_or ECO_SETUP_MARGIN 0.03]
set hold_margin  [env_or ECO_HOLD_MARGIN 0.03]
# On a routed database the repair builds its buffer trees from routes that
# reach only one pin (RSZ-0074), so setup is mended by sizing and pin swaps
# alone. Sizing is judged on the extracted wires and goes first. A swapped pin
# leaves its nets to estimates, which read up to 45 ps better than extraction
# on the lane.
set moves {-skip_buffering -skip_buffer_removal -skip_gate_cloning}

# Useful skew first, while every slack is still read from extracted wires: a
# capture flop short of the margin whose own outputs and data-input hold have
# room gets one buffer ahead of its clock pin. Sizing and swaps then judge
# changed nets on estimates, which read up to 60 ps better than sign-off.
set skew_cell [env_or ECO_SKEW_CELL sg13g2_buf_2]
set skew_room [env_or ECO_SKEW_ROOM 0.25]
set skewed 0
set port_held 0
set port_registers {}
set file [open $::env(ECO_PORT_REGISTERS)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set port_registers $name 1
}
close $file
puts "eco: [dict size $port_registers] port registers in the sign-off modes"
# A later search frees the path ends of an earlier one, so only names are kept
set short_pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend short_pins [get_full_name [get_property $path endpoint]]
}
foreach pin_name $short_pins {
    set data_pin [get_pins $pin_name]
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    # A clock gate's own clock is the clock of every flop behind it, which
    # this step does not judge. Port budgets and the port skew limit count
    # from the mean clock arrival, so a register with a timed path from an
    # input or to an output in any sign-off mode stays (port_registers.tcl).
    if {[string match *lgcp* [get_property [get_lib_cells -of_objects $flop] name]]} {
        continue
    }
    if {[dict exists $port_registers [get_full_name $flop]]} {
        incr port_held
        continue
    }
    set onward [find_timing_paths -path_delay max -from $flop]
    set onward_slack [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e9}]
    set held_by [find_timing_paths -path_delay min -to $data_pin]
    set hold_slack [expr {[llength $held_by] ? [get_property [lindex $held_by 0] slack] : 1e9}]
    if {$onward_slack < $skew_room || $hold_slack < $skew_room} {
        puts [format "eco: no skew at %s, onward %.3f ns, hold %.3f ns" [get_full_name $clock_pin] $onward_slack $hold_slack]
        continue
    }
    set db_pin [sta::sta_to_db_pin $clock_pin]
    lassign [[$db_pin getInst] getLocation] x y
    insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    puts [format "eco: %s delayed by one %s, onward %.3f ns, hold %.3f ns" [get_full_name $clock_pin] $skew_cell $onward_slack $hold_slack]
    incr skewed
}
puts "eco: $skewed clock pins skewed, $port_held short port registers left as they are"

# Clock gate enables. A gating check short of the margin whose enable comes
# over a long wire from a small driver (a NAND2 of 0.60 ns into 144 fF, slew
# 0.72 ns, at the top's output register gate) is not mended by sizing alone,
# and the gate's setup time grows with that slew. Where the level names a
# buffer, one is put beside the driver of each such enable slower than
# ECO_GATE_SLEW to take the wire.
set gate_buffer [env_or ECO_GATE_BUFFER ""]
set gate_slew [env_or ECO_GATE_SLEW 0.4]
set gate_buffered 0
if {$gate_buffer ne ""} {
    set gate_pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
        set pin [get_property $path endpoint]
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
            && [get_property $pin slew_max] > $gate_slew} {
            lappend gate_pins [get_full_name $pin]
        }
    }
    foreach pin_name $gate_pins {
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
        insert_buffer -buffer_cell $gate_buffer -net $net -load_pins $pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_gate_$gate_buffered -net_name eco_gate_net_$gate_buffered
        puts "eco: enable of $pin_name buffered beside [get_full_name $driver]"
        incr gate_buffered
    }
}
puts "eco: $gate_buffered clock gate enables buffered"

repair_timing -setup -setup_margin $setup_margin {*}$moves -skip_pin_swap {*}$footprint -verbose
repair_timing -setup -setup_margin $setup_margin {*}$moves {*}$footprint -verbose


repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$footprint -verbose

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Cells that kept their master are locked, so that the legalizer moves only
# the repair's own cells, and get their old status back afterwards.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus [lindex [dict get $cells [$inst getName]] 3]
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}

# Removed cells, by count
set kept [llength [$block getInsts]]
set removed [expr {[dict size $cells] - $kept + [llength $added]}]

# A net is rerouted when its pins changed or one of its cells took another
# master, whose pin shapes differ.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set terms [lsort [lmap term [$net getITerms] { $term getName }]]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $terms}]
    foreach term [$net getITerms] {
        if {[[$term getInst] getName] in $resized} { set changed 1 }
    }
    if {!$changed} continue
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# New estimates at the legalized positions, in place of the repair's own
foreach net $rerouted {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

puts "eco cells added [llength $added], resized [llength $resized], removed $removed"
puts "eco nets rerouted [llength $rerouted]"
foreach name [concat $added $resized] {
    set inst [$block findInst $name]
    puts [format "eco cell %-40s %s" $name [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental

# Detailed routing of the open nets
set reports [env_or REPORTS_DIR $::env(RESULTS_DIR)]
file mkdir $reports
set route_args [list -output_drc $reports/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The clock nets' non-default spacing is broken at their own pins by the
# rails, which the router reads as violations and answers by rerouting the
# tree. Their rules are set aside while routing, since sign-off holds every
# net to the LEF spacing only.
set rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < [env_or MAX_REPAIR_ANTENNAS_ITER_DRT 3]} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
}
dict for {net rule} $rules { $net setNonDefaultRule $rule }

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill
global_connect
check_placement

report_slack after

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set results $::env(RESULTS_DIR)
file mkdir $results
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
