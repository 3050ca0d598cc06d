# ----------------------------------------------------------------------------
# scan.tcl  Scan chains of swt_lane, stitched by location
# ----------------------------------------------------------------------------
swt_stitch_chains $::swt(chains) $::swt(scan_enable)
