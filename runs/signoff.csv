name,figure,value
sgw,bench_user_bytes_per_cycle,45.88
sgw,cell_area_um2,10152.3
sgw,core_area_um2,203079
sgw,die_area_um2,205085
sgw,synth_cells,43479
sgw,wire_length_um,0
sgw_lane,bench_user_bytes_per_cycle,45.88
sgw_lane,cell_area_um2,5583.05
sgw_lane,core_area_um2,32500.6
sgw_lane,die_area_um2,32671.8
sgw_lane,excepted_endpoints,0
sgw_lane,exceptions,1
sgw_lane,hold_slack_ns,-0.037262
sgw_lane,period_ns,1
sgw_lane,power_mw,37.4709
sgw_lane,setup_slack_ns,-0.236881
sgw_lane,synth_cells,34043
sgw_lane,timed_endpoints,22648
sgw_lane,wire_length_um,702117
