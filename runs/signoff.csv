name,figure,value
merestone_xbar,bench_copies_lost,0
merestone_xbar,bench_egress_gbps,26.595
merestone_xbar,bench_latency_cycles,39
merestone_xbar,cell_area_um2,1.74981e+06
merestone_xbar,core_area_um2,5.46923e+06
merestone_xbar,die_area_um2,5.55134e+06
merestone_xbar,excepted_endpoints,0
merestone_xbar,exceptions,2
merestone_xbar,hold_slack_ns,0.057172
merestone_xbar,period_ns,8.573
merestone_xbar,power_mw,87.4136
merestone_xbar,setup_slack_ns,1.16155
merestone_xbar,synth_cells,63435
merestone_xbar,timed_endpoints,73432
merestone_xbar,wire_length_um,6.4726e+06
