# ----------------------------------------------------------------------------
# route.tcl  Ahead of global routing of swt_top
# ----------------------------------------------------------------------------
# The flow keeps the track reserves it read at the floorplan; they are set
# again here, so that a change of them needs no new floorplan.
source $::env(FASTROUTE_TCL)
source $::swt(root)/flow/swt_top/antenna.tcl
