# ----------------------------------------------------------------------------
# swt_lane.sdc  Timing constraints of the lane partition
# ----------------------------------------------------------------------------
# SIGNOFF_MODE selects func or shift. The implementation flow leaves it unset
# and times func with scan_en free, so that shift paths get hold repair too.
source /opt/signoff/sdc.tcl

set lane_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set lane_mode $::env(SIGNOFF_MODE) }

#                    period  port budget
array set lane_clock {
    func  {7.5   4.0}
    flow  {7.5   4.0}
    shift {40.0 16.0}
}
lassign $lane_clock($lane_mode) lane_period lane_budget

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is held in each sign-off mode and left free in the flow.
if {$lane_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ports, all launched or captured by registers of the top
# ----------------------------------------------------------------------------
set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

# Timing views are written without drivers, which write_timing_model would
# count into every arc of the view.
if {![info exists ::env(SWT_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 $lane_outputs

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $lane_budget $lane_inputs
set_input_delay  {*}$outside -min 0.0          $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0.0          $lane_outputs
