# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of swt_lane
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 across the banks' Metal4 supply pins
set bank_masters {}
foreach bank [swt_find_insts $::swt(bank_master) $::swt(bank_pattern)] {
    lappend bank_masters [[$bank getMaster] getName]
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] -voltage_domains CORE \
    -halo "$::swt(bank_halo) $::swt(bank_halo) $::swt(bank_halo) $::swt(bank_halo)"
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
