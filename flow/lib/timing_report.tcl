# ----------------------------------------------------------------------------
# timing_report.tcl  Slow-corner slack of a placed database in mode func
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SWT_SDC)
estimate_parasitics -placement

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [format "setup WNS  %8.3f ns" [worst_slack -max]]
puts $report [format "setup TNS  %8.3f ns" [total_negative_slack -max]]
puts $report [format "hold WNS   %8.3f ns" [worst_slack -min]]
puts $report [format "hold TNS   %8.3f ns" [total_negative_slack -min]]
puts $report ""
puts $report [format "%-8s  %-60s  %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.3f  %-60s  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > [file rootname $::env(REPORT)]_paths.txt
