# ----------------------------------------------------------------------------
# handoff.tcl  Timing view, abstract and SDC of swt_top, one corner a session
# ----------------------------------------------------------------------------
# A session with several corners loaded gives every view the slow corner's
# clock-to-output, so make calls this once for each corner.
set corner $::env(SWT_CORNER)
set views  $::env(VIEWS)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN_ODB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SWT_SDC)
read_spef $::env(SPEF)

# The view carries the block's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name swt_top_$corner $views/lib/swt_top_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lef/swt_top.lef
    write_sdc $views/sdc/swt_top_func.sdc
}
