# ----------------------------------------------------------------------------
# frames_eco.tcl  FRAMES register patched into the routed top
# ----------------------------------------------------------------------------
# The netlist edits come from scripts/eco_patch.py (ECO_EDITS). The start
# database is the frozen top's routed one, and its sign-off parasitics time
# the nets that the patch leaves alone.

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ADDITIONAL_FAST_LIBS) { read_liberty -corner fast $lib }

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] ../lib/spef.tcl]
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef_checked -corner $corner $::env(ECO_[string toupper $corner]_SPEF)
}

# Worst setup and hold of each corner, with the endpoint
proc report_slack {stage} {
    foreach {side corner} {max slow max fast min slow min fast} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "frames_eco %-9s %-5s %-4s %9.4f ns  %s" $stage $check $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_slack before

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
remove_fillers

# Cells and nets of the start
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Start cells are locked, so that the legalizer moves only new ones into the
# free sites nearest to their estimates, and get their status back after it.
proc legalize_new {block cells} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus [lindex [dict get $cells [$inst getName]] 2]
    }
}
legalize_new $block $cells

# Nets whose pins changed since the start
proc changed_nets {block pins} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set terms [lsort [lmap term [$net getITerms] { $term getName }]]
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $terms} {
            lappend changed $net
        }
    }
    return $changed
}
# ----------------------------------------------------------------------------
# Hold of the new paths
# ----------------------------------------------------------------------------
# The new flops hang on other clock leaves than the registers that they talk
# to, so short paths between them, and the scan path into the chain, are
# repaired with delay cells that the legalizer places like the patch, after
# the patch's slew and load are repaired. Nets
# without a pin of a new cell are held, so that the repair touches only the
# patch's paths, with a margin that keeps the frozen top's hold slack (0.052
# ns) after extraction. A first repair runs on the start's SPEF alone, since
# the estimator crashes on a single net before it; the changed nets are then
# estimated, the port register clocks aligned and the repair run again.
proc repair_patch_hold {block cells} {
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set patched 0
        foreach term [$net getITerms] {
            if {![dict exists $cells [[$term getInst] getName]]} { set patched 1 }
        }
        if {!$patched} {
            set_dont_touch [sta::find_net [$net getName]]
            lappend held_nets [$net getName]
        }
    }
    # Start cells keep their masters, since a resized one overlaps its
    # locked neighbours
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
            set_dont_touch [sta::find_instance [string map {\\ {}} [$inst getName]]]
            lappend held_cells [$inst getName]
        }
    }
    repair_design -slew_margin 10 -cap_margin 20 -verbose
    repair_timing -hold -hold_margin 0.07 -setup_margin 0.05 -verbose
    foreach name $held_nets {
        unset_dont_touch [sta::find_net $name]
    }
    foreach name $held_cells {
        unset_dont_touch [sta::find_instance [string map {\\ {}} $name]]
    }
    legalize_new $block $cells
}
repair_patch_hold $block $cells

# ----------------------------------------------------------------------------
# Port register clocks of the patch
# ----------------------------------------------------------------------------
# A new register behind an input port counts in the port skew limit (0.5 ns
# from the mean clock arrival of the port registers), and the new clock gate
# sits on a leaf, a gate and a buffer deeper than its neighbours. Its clock
# pin moves up the buffer chain above its leaf to the net that brings its
# port registers nearest the mean, as the timing ECO does for late leaves.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
}
proc db_to_sta {iterm} {
    return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
}

foreach net [changed_nets $block $pins] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::worst_slack_cmd max
set arrivals {}
set file [open $::env(ECO_PORT_REGISTERS)]
foreach name [split [string trim [read $file]] "\n"] {
    if {[string match u_ring/* $name] || [string match u_reset_ring/* $name]} continue
    set pin [sta::find_pin $name/CLK]
    if {$pin ne "NULL"} { lappend arrivals [clock_arrival $pin] }
}
close $file
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set late {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set data [db_to_sta [$inst findITerm D]]
    if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $data]] == 0} continue
    set clock [$inst findITerm CLK]
    set driver [[$clock getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
        set up [[$driver getInst] findITerm A]
        set driver [expr {$up eq "NULL" || [$up getNet] eq "NULL" ? "NULL" : [[$up getNet] getFirstOutput]}]
    }
    if {$driver eq "NULL"} continue
    dict lappend late [[$driver getInst] getName] [clock_arrival [db_to_sta $clock]]
}
puts [format "frames_eco: port register clock mean %.3f ns over %d registers" $mean [llength $arrivals]]
proc gate_arrival {gate} {
    set times {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend times [clock_arrival [db_to_sta $term]] }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set align_margin 0.3
dict for {gate_name times} $late {
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set now [gate_arrival $gate]
    set base [clock_arrival [db_to_sta $input]]
    set best [$input getNet]
    set best_time $now
    set net [$input getNet]
    for {set depth 0} {$depth < 24 && $now > $mean + $align_margin} {incr depth} {
        set up_driver [$net getFirstOutput]
        if {$up_driver eq "NULL"} break
        set up_input [[$up_driver getInst] findITerm A]
        if {$up_input eq "NULL" || [$up_input getNet] eq "NULL"} break
        set net [$up_input getNet]
        set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
        if {$loads >= 8} continue
        set moved [expr {$now - ($base - [clock_arrival [db_to_sta $up_input]])}]
        if {abs($moved - $mean) < abs($best_time - $mean)} {
            set best $net
            set best_time $moved
        }
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
        est::estimate_parasitic_net [sta::find_net [$best getName]]
    }
    puts [format "frames_eco: %s port registers at %.3f ns, clock from %s, now about %.3f ns, mean %.3f ns" \
        $gate_name $now [[[$gate findITerm CLK] getNet] getName] [gate_arrival $gate] $mean]
}

foreach net [changed_nets $block $pins] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}
repair_patch_hold $block $cells

set rerouted [changed_nets $block $pins]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[$inst getLocation] ne [lindex [dict get $cells $name] 1]} {
        lappend moved $name
    }
}
set removed [expr {[dict size $cells] - [llength [$block getInsts]] + [llength $added]}]
puts "frames_eco: cells added [llength $added], removed $removed, moved [llength $moved]"
puts "frames_eco: nets rerouted [llength $rerouted]"
if {[llength $moved]} {
    error "start cells moved: [lrange $moved 0 9]"
}
foreach name $added {
    set inst [$block findInst $name]
    puts [format "frames_eco: cell %-48s %-18s %s" $name [[$inst getMaster] getName] [$inst getLocation]]
}

report_slack placed

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental

set reports $::env(REPORTS_DIR)
file mkdir $reports
set route_args [list -output_drc $reports/6_0_frames_drc.rpt -verbose 1]

# Clock nets keep their non-default rules aside while routing, as in the
# timing ECO, since the rails break their spacing at their own pins.
set rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
}
dict for {net rule} $rules { $net setNonDefaultRule $rule }

# ----------------------------------------------------------------------------
# Fill, supplies and results
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set results $::env(RESULTS_DIR)
file mkdir $results
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
