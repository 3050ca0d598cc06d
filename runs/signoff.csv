name,figure,value
swt_lane,cell_area_um2,649194
swt_lane,core_area_um2,1.45179e+06
swt_lane,die_area_um2,1.46383e+06
swt_lane,excepted_endpoints,0
swt_lane,exceptions,2
swt_lane,hold_slack_ns,0.035084
swt_lane,period_ns,7.5
swt_lane,power_mw,91.0188
swt_lane,setup_slack_ns,0.069198
swt_lane,synth_cells,44435
swt_lane,timed_endpoints,23016
swt_lane,wire_length_um,1.64271e+06
