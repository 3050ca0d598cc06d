# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on a routed database
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set reports  [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : $results}]
file mkdir $results $reports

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
# Corners and libraries
# ----------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [env_or ADDITIONAL_SLOW_LIBS {}] { read_liberty -corner slow $lib }
foreach lib [env_or ADDITIONAL_FAST_LIBS {}] { read_liberty -corner fast $lib }

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Placement estimates of every net come first, to be compared with the
# extracted values that replace them.
estimate_parasitics -placement
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    set estimate [$sta_net wire_capacitance [sta::find_scene slow] max]
    if {$estimate >= 1e-15} { dict set nets $sta_net $estimate }
}

# A SPEF of another level would leave most nets bare without an error
foreach corner {slow fast} {
    set spef $::env(ECO_[string toupper $corner]_SPEF)
    set design [lindex [exec grep -m1 {^\*DESIGN } $spef] 1]
    if {$design ne [$block getName]} {
        error "$spef holds $design, not [$block getName]"
    }
    read_spef -corner $corner $spef
}

# Changed nets lose their extracted values and are estimated again. Their
# wire capacitance is scaled to the upper quartile of extracted over estimated
# capacitance at the slow corner and to the lower quartile at the fast one, so
# that most changed nets come out pessimistic for setup and for hold.
foreach {corner quantile} {slow 0.75 fast 0.25} {
    set scene [sta::find_scene $corner]
    set ratios [lsort -real [dict values [dict map {sta_net estimate} $nets {
        expr {[$sta_net wire_capacitance $scene max] / $estimate}
    }]]]
    set scale [lindex $ratios [expr {int($quantile * ([llength $ratios] - 1))}]]
    set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * [sta::distance_ui_sta 1.0]}]]
    set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * [sta::distance_ui_sta 1.0]}]]
    set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    puts [format "eco estimate %-4s wire capacitance x %.3f (%d nets)" $corner $scale [llength $ratios]]
}

report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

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

set footprint [expr {[env_or MATCH_CELL_FOOTPRINT 0] ? "-match_cell_footprint" : ""}]
set setup_margin [env_or ECO_SETUP_MARGIN 0.03]
set hold_margin  [env_or ECO_HOLD_MARGIN 0.03]
# Buffering builds its trees from the global routes, which the guides of a
# routed database restore only in part (RSZ-0074), so setup is mended by
# sizing and pin swaps.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning {*}$footprint -verbose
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
set moved {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    } else {
        continue
    }
    dict set touched $name 1
}
set kept [llength [$block getInsts]]
set removed [expr {[dict size $cells] - $kept + [llength $added]}]

# A net is rerouted when its pins changed or one of its cells moved or
# took another master, whose pin shapes differ.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set terms [lsort [lmap term [$net getITerms] { $term getName }]]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $terms}]
    foreach term [$net getITerms] {
        if {[dict exists $touched [[$term getInst] getName]]} { set changed 1 }
    }
    if {!$changed} continue
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# New estimates at the legalized positions, in place of the repair's own
foreach net $rerouted {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

puts "eco cells added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
puts "eco nets rerouted [llength $rerouted]"
foreach name [concat $added $resized $moved] {
    set inst [$block findInst $name]
    puts [format "eco cell %-40s %s" $name [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental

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
set fill $::env(FILL_CELLS)
if {[lsearch -glob $fill *decap*] >= 0} {
    error "FILL_CELLS holds decap cells ($fill), which break rule M1.b"
}
filler_placement $fill
global_connect
check_placement

report_slack after

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
