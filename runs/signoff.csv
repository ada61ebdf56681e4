name,figure,value
ipt_rtab,bench_congestion_lag_bound_cycles,9
ipt_rtab,bench_cycles,11819
ipt_rtab,bench_cycles_per_decision,2.004
ipt_rtab,bench_port_gbps,127.77
ipt_rtab,bench_port_gbps_all_channels,127.77
ipt_rtab,bench_port_gbps_one_channel,128
ipt_rtab,bench_rowbus_latency_cycles,11
ipt_rtab,cell_area_um2,1037.98
ipt_rtab,core_area_um2,7704.19
ipt_rtab,die_area_um2,8088.05
ipt_rtab,excepted_endpoints,0
ipt_rtab,exceptions,4
ipt_rtab,hold_slack_ns,0.000517
ipt_rtab,period_ns,1
ipt_rtab,power_mw,21.5562
ipt_rtab,setup_slack_ns,0.029669
ipt_rtab,synth_cells,4537
ipt_rtab,timed_endpoints,8492
ipt_rtab,wire_length_um,85365.6
