# ----------------------------------------------------------------------------
# parasitics.tcl  Layer RC of the flow's estimates, fitted to extraction
# ----------------------------------------------------------------------------
# The platform's values are nominal. Sign-off extracts the slow corner at
# 1.12 times the nominal capacitance and the fast corner at 0.88 times, so
# each corner of the flow takes the platform's capacitance at that scale.
# Metal5 is the exception: the platform gives it 0.086 fF/um, less than half
# of what extraction gives the top's routed Metal5 wires at the typical corner
# (0.192 fF/um), while Metal2 to Metal4 agree within 6 %. Long top nets routed
# on Metal5 then passed the flow's slew, load and setup repair and missed at
# sign-off (Lighter-SWT floorplan and clocking plan, Section 5.1).
set platform_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $platform_rc

set metal5_capacitance 1.92E-04
set file [open $platform_rc]
set lines [split [read $file] "\n"]
close $file

foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            if {$layer eq "Metal5"} {
                set capacitance $metal5_capacitance
            }
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}
