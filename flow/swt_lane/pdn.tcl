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

# Channel between the bank columns
set banks        [swt_find_insts $::swt(bank_master) $::swt(bank_pattern)]
set channel_west [tcl::mathfunc::min {*}[lmap bank $banks {swt_um [[$bank getBBox] xMax]}]]
set channel_east [tcl::mathfunc::max {*}[lmap bank $banks {swt_um [[$bank getBBox] xMin]}]]
set core_west    [swt_um [[[ord::get_db_block] getCoreArea] xMin]]

# Rails and TopMetal1 supply pins
# Shift the straps so that one VDD and one VSS strap stand a quarter pitch
# either side of the channel's centre, since the rails of the channel rows
# reach the grid only through straps inside the channel.
set pitch  75.6
set centre [expr {($channel_west + $channel_east) / 2.0}]
set offset [format %.2f [expr {fmod($centre - $pitch / 4.0 - $core_west + $pitch, $pitch)}]]
set span   [expr {$channel_east - $channel_west - 2 * $::swt(bank_halo)}]
if {$span < $pitch / 2.0 + 2.20} {
    utl::error FLW 941 "channel rows of [format %.2f $span] um are too narrow for a VDD and a VSS strap"
}
utl::info FLW 940 "TopMetal1 straps at offset $offset um, channel $channel_west to $channel_east um"

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 across the banks' Metal4 supply pins
set bank_masters {}
foreach bank $banks {
    lappend bank_masters [[$bank getMaster] getName]
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] -voltage_domains CORE \
    -halo "$::swt(bank_halo) $::swt(bank_halo) $::swt(bank_halo) $::swt(bank_halo)"
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
