# ----------------------------------------------------------------------------
# scan.tcl  Scan chains of swt_top, stitched by location
# ----------------------------------------------------------------------------
swt_stitch_chains $::swt(chains) $::swt(scan_enable)
