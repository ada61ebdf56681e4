name,figure,value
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
ipt_port,cell_area_um2,6610.66
ipt_port,core_area_um2,12580.3
ipt_port,die_area_um2,13131.3
ipt_port,excepted_endpoints,0
ipt_port,exceptions,4
ipt_port,hold_slack_ns,0.005135
ipt_port,period_ns,1
ipt_port,power_mw,28.539
ipt_port,setup_slack_ns,0.00062
ipt_port,synth_cells,38722
ipt_port,timed_endpoints,32682
ipt_port,wire_length_um,295114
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
ipt_rtab,cell_area_um2,1045.31
ipt_rtab,core_area_um2,7704.19
ipt_rtab,die_area_um2,8088.05
ipt_rtab,excepted_endpoints,0
ipt_rtab,exceptions,4
ipt_rtab,hold_slack_ns,0.007912
ipt_rtab,period_ns,1
ipt_rtab,power_mw,21.5819
ipt_rtab,setup_slack_ns,0.023004
ipt_rtab,synth_cells,4541
ipt_rtab,timed_endpoints,8492
ipt_rtab,wire_length_um,86030.7
