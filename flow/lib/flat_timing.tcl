# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of swt_top with its lanes, one mode and corner
# ----------------------------------------------------------------------------
# Reads both levels' sign-off netlists and parasitics, so that paths inside
# the lanes and across their edges are timed together with the top's.
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design swt_top

read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "path_%s %.3f %s %s" $side [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(REPORT).paths
