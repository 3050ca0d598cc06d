# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of swt_top
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 over the top's own regions, TopMetal2 across the L
# The long arm is fed only at its strap ends, so its TopMetal2 straps are
# 10 um wide, several times the platform's 2.2 um, for the top's 2.0 % drop.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44  -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20  -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes joined at their TopMetal1 supply pins
define_pdn_grid -name lane -macro -cells swt_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
