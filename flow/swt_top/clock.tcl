# ----------------------------------------------------------------------------
# clock.tcl  Timing repair of swt_top on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here before any repair.
set ::clock_tree_built 1
source $::env(SWT_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
