# ----------------------------------------------------------------------------
# abstract.tcl  Timing view and LEF of the lane, one corner a session
# ----------------------------------------------------------------------------
set corner $::env(SWT_CORNER)
set views  $::env(VIEWS)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] .. lib spef.tcl]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A routed lane is timed on its extracted parasitics and built tree
set ::env(SWT_VIEW) 1
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SWT_SDC)
    read_spef_checked $::env(SPEF)
} else {
    read_sdc $::env(SWT_SDC)
    estimate_parasitics -placement
}

# The view carries the lane's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name swt_lane_$corner $views/swt_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/swt_lane.lef
}
