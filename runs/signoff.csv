name,figure,value
sgw,bench_user_bytes_per_cycle,46.38
sgw,cell_area_um2,10955.8
sgw,core_area_um2,212773
sgw,die_area_um2,214880
sgw,excepted_endpoints,96
sgw,exceptions,9
sgw,hold_slack_ns,-0.001411
sgw,max_delays_ns,1
sgw,period_ns,1
sgw,power_mw,233.98
sgw,setup_slack_ns,-0.019197
sgw,synth_cells,44756
sgw,timed_endpoints,69724
sgw,wire_length_um,913294
sgw_lane,bench_user_bytes_per_cycle,46.38
sgw_lane,cell_area_um2,5491.51
sgw_lane,core_area_um2,32626.5
sgw_lane,die_area_um2,32798.4
sgw_lane,excepted_endpoints,0
sgw_lane,exceptions,1
sgw_lane,hold_slack_ns,0.001435
sgw_lane,period_ns,1
sgw_lane,power_mw,36.3763
sgw_lane,setup_slack_ns,0.010701
sgw_lane,synth_cells,34748
sgw_lane,timed_endpoints,22912
sgw_lane,wire_length_um,572483
sgw_lane_eco,bench_user_bytes_per_cycle,46.38
sgw_lane_eco,cell_area_um2,5462.54
sgw_lane_eco,changed_cells_pct,0.361861
sgw_lane_eco,core_area_um2,32626.5
sgw_lane_eco,die_area_um2,32798.4
sgw_lane_eco,excepted_endpoints,0
sgw_lane_eco,exceptions,1
sgw_lane_eco,hold_slack_ns,0.009236
sgw_lane_eco,period_ns,1
sgw_lane_eco,power_mw,37.0502
sgw_lane_eco,setup_slack_ns,0.003023
sgw_lane_eco,synth_cells,34748
sgw_lane_eco,timed_endpoints,22912
sgw_lane_eco,wire_length_um,569670
