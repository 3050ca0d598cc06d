name,figure,value
swt_lane,cell_area_um2,650925
swt_lane,core_area_um2,1.45179e+06
swt_lane,die_area_um2,1.46383e+06
swt_lane,excepted_endpoints,0
swt_lane,exceptions,2
swt_lane,hold_slack_ns,0.049891
swt_lane,period_ns,7.5
swt_lane,power_mw,91.0963
swt_lane,setup_slack_ns,0.0696
swt_lane,synth_cells,44435
swt_lane,timed_endpoints,23016
swt_lane,wire_length_um,1.64477e+06
swt_lane_macro,cell_area_um2,650925
swt_lane_macro,core_area_um2,1.45179e+06
swt_lane_macro,die_area_um2,1.46383e+06
swt_lane_macro,excepted_endpoints,0
swt_lane_macro,exceptions,2
swt_lane_macro,hold_slack_ns,0.049891
swt_lane_macro,period_ns,7.5
swt_lane_macro,power_mw,91.0963
swt_lane_macro,setup_slack_ns,0.0696
swt_lane_macro,synth_cells,44435
swt_lane_macro,timed_endpoints,23016
swt_lane_macro,wire_length_um,1.64477e+06
swt_top,bench_pixels_per_cycle,4
swt_top,cell_area_um2,425584
swt_top,core_area_um2,1.03618e+07
swt_top,die_area_um2,1.04147e+07
swt_top,excepted_endpoints,8206
swt_top,exceptions,8
swt_top,hold_slack_ns,0.050536
swt_top,max_delays_ns,47.5
swt_top,period_ns,7.5
swt_top,power_mw,386.924
swt_top,setup_slack_ns,0.226569
swt_top,synth_cells,9344
swt_top,timed_endpoints,23482
swt_top,wire_length_um,1.74834e+06
