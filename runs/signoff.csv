name,figure,value
fifer_ros,bench_cycles,7978
fifer_ros,bench_dwell_interval,128
fifer_ros,bench_dwell_latency,750
fifer_ros,bench_radar_latency,753
fifer_ros,cell_area_um2,1.65195e+06
fifer_ros,core_area_um2,3.22139e+06
fifer_ros,die_area_um2,3.41895e+06
fifer_ros,excepted_endpoints,448
fifer_ros,exceptions,20
fifer_ros,hold_slack_ns,0.073688
fifer_ros,max_delays_ns,7.5
fifer_ros,period_ns,7.5
fifer_ros,power_mw,118.346
fifer_ros,setup_slack_ns,0.148432
fifer_ros,synth_cells,152449
fifer_ros,timed_endpoints,94383
fifer_ros,wire_length_um,4.3186e+06
