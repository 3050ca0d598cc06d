# ----------------------------------------------------------------------------
# setup.tcl  Settings shared by the swt_lane hook scripts
# ----------------------------------------------------------------------------
set ::swt(root) [file normalize [file join [file dirname [info script]] .. ..]]
source $::swt(root)/flow/lib/floorplan.tcl
source $::swt(root)/flow/lib/scan.tcl

# Banks
set ::swt(bank_master)  RM_IHPSG13_2P_256x32*
set ::swt(bank_pattern) *u_bank_d?_w?*
set ::swt(bank_count)   4
set ::swt(bank_halo)    $::env(LANE_BANK_HALO)

# Scan chains by clock domain, one scan_in/scan_out index each
set ::swt(chains)       {clk {0 1 2 3}}
set ::swt(scan_enable)  scan_en
