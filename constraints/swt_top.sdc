# ----------------------------------------------------------------------------
# swt_top.sdc  Timing constraints of the top level
# ----------------------------------------------------------------------------
# SIGNOFF_MODE selects func or shift. The implementation flow leaves it unset
# and times func.
source /opt/signoff/sdc.tcl

set top_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set top_mode $::env(SIGNOFF_MODE) }
set shift [expr {$top_mode eq "shift"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period [expr {$shift ? 40.0 : 7.5}] [get_ports clk]
create_clock -name ring_clk -period 40.0                         [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en and scan_mode are held in each sign-off mode. The flow holds
# scan_mode at 0 and leaves scan_en free, since repair buffers no net that is
# held: scan_en reaches about 3,750 pins. Both are static in either mode, so
# the flow times scan_en from the clock's edge, without the port budget and
# without hold, to avoid repair on paths that exist in no mode. The scan
# cells' SCD checks carry no condition, so shift paths still get hold repair.
if {$shift} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} elseif {$top_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    set_input_delay 0.0 -clock clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without drivers, which write_timing_model would
# count into every arc of the view.
if {![info exists ::env(SWT_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The flow holds every slew to 1.5 ns, a fifth of the period, below the
# library's 2.5 ns that sign-off checks. Its estimates of long nets read up to
# a third below extraction: a clock gate enable at 2.05 ns in the flow's last
# repair was 2.66 ns at sign-off.
if {$top_mode eq "flow"} {
    set_max_transition 1.5 [current_design]
}

# ----------------------------------------------------------------------------
# Core interface on clk
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set iq_inputs    [get_ports {iq0_* iq1_* iq2_* iq3_*}]
set core_inputs  [get_ports [concat axis_tready $core_scan_in]]
set core_outputs [get_ports [concat axis_tdata* axis_tvalid axis_tuser axis_tlast $core_scan_out]]

set_input_delay  {*}$core -max [expr {$shift ? 16.0 : 3.0}]  $iq_inputs
set_input_delay  {*}$core -min 0.0                           $iq_inputs
set_input_delay  {*}$core -max [expr {$shift ? 16.0 : 3.75}] $core_inputs
set_input_delay  {*}$core -min 0.0                           $core_inputs
set_output_delay {*}$core -max [expr {$shift ? 16.0 : 3.75}] $core_outputs
set_output_delay {*}$core -min 0.0                           $core_outputs

# ----------------------------------------------------------------------------
# Ring interface on ring_clk
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_data ring_in_frame scan_in[19]}]
set ring_outputs [get_ports {ring_out_data ring_out_frame scan_out[19]}]

set_input_delay  {*}$ring -max [expr {$shift ? 16.0 : 18.0}] [get_ports {ring_in_*}]
set_input_delay  {*}$ring -max [expr {$shift ? 16.0 : 3.75}] [get_ports {scan_in[19]}]
set_input_delay  {*}$ring -min 0.0                           $ring_inputs
set_output_delay {*}$ring -max [expr {$shift ? 16.0 : 18.0}] [get_ports {ring_out_*}]
set_output_delay {*}$ring -max [expr {$shift ? 16.0 : 3.75}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0.0                           $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted at any time and released through the
# synchronizers, or straight to every flop with scan_mode at 1. Their paths
# are bounded to one core period of the mode, and a hold check has no meaning
# on them.
set_max_delay [expr {$shift ? 40.0 : 7.5}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ----------------------------------------------------------------------------
# The commit and status handshakes pass through two-stage synchronizers and
# their data is held until the synchronized request arrives, so each path
# needs only to settle within one core period and has no hold relation.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
