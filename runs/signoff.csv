name,figure,value
merestone_xbar,bench_copies_lost,0
merestone_xbar,bench_egress_gbps,26.595
merestone_xbar,bench_latency_cycles,39
merestone_xbar,cell_area_um2,1.66231e+06
merestone_xbar,core_area_um2,5.30233e+06
merestone_xbar,die_area_um2,5.38318e+06
merestone_xbar,excepted_endpoints,0
merestone_xbar,exceptions,2
merestone_xbar,hold_slack_ns,0.078144
merestone_xbar,period_ns,8.573
merestone_xbar,power_mw,83.8473
merestone_xbar,setup_slack_ns,1.10346
merestone_xbar,synth_cells,57202
merestone_xbar,timed_endpoints,70936
merestone_xbar,wire_length_um,6.09631e+06
merestone_xbar-136,bench_copies_lost,0
merestone_xbar-136,bench_egress_gbps,31.025
merestone_xbar-136,bench_latency_cycles,39
merestone_xbar-136,cell_area_um2,1.6556e+06
merestone_xbar-136,core_area_um2,5.30233e+06
merestone_xbar-136,die_area_um2,5.38318e+06
merestone_xbar-136,excepted_endpoints,0
merestone_xbar-136,exceptions,2
merestone_xbar-136,hold_slack_ns,0.07441
merestone_xbar-136,period_ns,7.349
merestone_xbar-136,power_mw,97.1193
merestone_xbar-136,setup_slack_ns,0.416982
merestone_xbar-136,synth_cells,57385
merestone_xbar-136,timed_endpoints,70968
merestone_xbar-136,wire_length_um,6.17776e+06
merestone_xbar-eco,bench_copies_lost,0
merestone_xbar-eco,bench_egress_gbps,26.595
merestone_xbar-eco,bench_latency_cycles,39
merestone_xbar-eco,cell_area_um2,1.66568e+06
merestone_xbar-eco,core_area_um2,5.30233e+06
merestone_xbar-eco,die_area_um2,5.38318e+06
merestone_xbar-eco,excepted_endpoints,0
merestone_xbar-eco,exceptions,2
merestone_xbar-eco,hold_slack_ns,0.078182
merestone_xbar-eco,period_ns,8.573
merestone_xbar-eco,power_mw,83.9447
merestone_xbar-eco,setup_slack_ns,0.47616
merestone_xbar-eco,synth_cells,57410
merestone_xbar-eco,timed_endpoints,70968
merestone_xbar-eco,wire_length_um,6.20184e+06
