name,figure,value
bonefish_ipt,bench_buffer_flits_window_end,11
bonefish_ipt,bench_buffer_flits_window_start,11
bonefish_ipt,bench_congestion_lag_bound_cycles,9
bonefish_ipt,bench_cycles,11783
bonefish_ipt,bench_cycles_per_decision,2
bonefish_ipt,bench_fairness_idle_body_cycles,0
bonefish_ipt,bench_fairness_idle_ready_cycles,485
bonefish_ipt,bench_fairness_late_wait_cycles,39
bonefish_ipt,bench_port_gbps,128
bonefish_ipt,bench_port_gbps_all_channels,128
bonefish_ipt,bench_port_gbps_one_channel,128
bonefish_ipt,bench_rowbus_idle_ready_cycles,0
bonefish_ipt,bench_rowbus_latency_cycles,11
bonefish_ipt,cell_area_um2,1280.79
bonefish_ipt,core_area_um2,125954
bonefish_ipt,die_area_um2,127505
bonefish_ipt,excepted_endpoints,76
bonefish_ipt,exceptions,9
bonefish_ipt,hold_slack_ns,0.009843
bonefish_ipt,max_delays_ns,11
bonefish_ipt,period_ns,1
bonefish_ipt,power_mw,131.983
bonefish_ipt,setup_slack_ns,0.029687
bonefish_ipt,synth_cells,3260
bonefish_ipt,timed_endpoints,8982
bonefish_ipt,wire_length_um,257560
ipt_port,bench_buffer_flits_window_end,11
ipt_port,bench_buffer_flits_window_start,11
ipt_port,bench_congestion_lag_bound_cycles,9
ipt_port,bench_cycles,11783
ipt_port,bench_cycles_per_decision,2
ipt_port,bench_port_gbps,128
ipt_port,bench_port_gbps_all_channels,128
ipt_port,bench_port_gbps_one_channel,128
ipt_port,bench_rowbus_idle_ready_cycles,0
ipt_port,bench_rowbus_latency_cycles,11
ipt_port,cell_area_um2,6677.93
ipt_port,core_area_um2,12550.9
ipt_port,die_area_um2,13101
ipt_port,excepted_endpoints,0
ipt_port,exceptions,4
ipt_port,hold_slack_ns,0.008418
ipt_port,period_ns,1
ipt_port,power_mw,26.5707
ipt_port,setup_slack_ns,0.000263
ipt_port,synth_cells,38367
ipt_port,timed_endpoints,32878
ipt_port,wire_length_um,304555
ipt_rtab,bench_buffer_flits_window_end,11
ipt_rtab,bench_buffer_flits_window_start,11
ipt_rtab,bench_congestion_lag_bound_cycles,9
ipt_rtab,bench_cycles,11783
ipt_rtab,bench_cycles_per_decision,2
ipt_rtab,bench_port_gbps,128
ipt_rtab,bench_port_gbps_all_channels,128
ipt_rtab,bench_port_gbps_one_channel,128
ipt_rtab,bench_rowbus_idle_ready_cycles,0
ipt_rtab,bench_rowbus_latency_cycles,11
ipt_rtab,cell_area_um2,1044.64
ipt_rtab,core_area_um2,7704.19
ipt_rtab,die_area_um2,8088.05
ipt_rtab,excepted_endpoints,0
ipt_rtab,exceptions,4
ipt_rtab,hold_slack_ns,0.008058
ipt_rtab,period_ns,1
ipt_rtab,power_mw,21.1803
ipt_rtab,setup_slack_ns,0.018679
ipt_rtab,synth_cells,4541
ipt_rtab,timed_endpoints,8492
ipt_rtab,wire_length_um,86025.7
