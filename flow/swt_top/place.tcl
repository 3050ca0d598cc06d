# ----------------------------------------------------------------------------
# place.tcl  Ahead of global placement of swt_top
# ----------------------------------------------------------------------------
source $::swt(root)/flow/swt_top/scan.tcl
source $::swt(root)/flow/swt_top/broadcast.tcl
