name,figure,value
pascoite_ntb,bench_link_throughput_pct,88.89
pascoite_ntb,bench_write_latency_ns,12.681
pascoite_ntb,cell_area_um2,9102.41
pascoite_ntb,core_area_um2,30092.3
pascoite_ntb,die_area_um2,30857
pascoite_ntb,excepted_endpoints,7224
pascoite_ntb,exceptions,33
pascoite_ntb,hold_slack_ns,0.008545
pascoite_ntb,max_delays_ns,16.943
pascoite_ntb,period_ns,0.943
pascoite_ntb,power_mw,87.4099
pascoite_ntb,setup_slack_ns,0.036549
pascoite_ntb,synth_cells,46745
pascoite_ntb,timed_endpoints,58670
pascoite_ntb,wire_length_um,464874
pascoite_ntb_1200,bench_link_throughput_pct,88.89
pascoite_ntb_1200,bench_write_latency_ns,12.993
pascoite_ntb_1200,cell_area_um2,9561.77
pascoite_ntb_1200,core_area_um2,30649
pascoite_ntb_1200,die_area_um2,31420.7
pascoite_ntb_1200,excepted_endpoints,7426
pascoite_ntb_1200,exceptions,34
pascoite_ntb_1200,hold_slack_ns,0.007865
pascoite_ntb_1200,max_delays_ns,16.833
pascoite_ntb_1200,period_ns,0.833
pascoite_ntb_1200,power_mw,99.0103
pascoite_ntb_1200,setup_slack_ns,0.063323
pascoite_ntb_1200,synth_cells,48264
pascoite_ntb_1200,timed_endpoints,61542
pascoite_ntb_1200,wire_length_um,477394
pascoite_ntb_eco1,bench_link_throughput_pct,88.89
pascoite_ntb_eco1,bench_write_latency_ns,12.681
pascoite_ntb_eco1,cell_area_um2,9119.47
pascoite_ntb_eco1,core_area_um2,30092.3
pascoite_ntb_eco1,die_area_um2,30857
pascoite_ntb_eco1,excepted_endpoints,7238
pascoite_ntb_eco1,exceptions,33
pascoite_ntb_eco1,hold_slack_ns,0.008396
pascoite_ntb_eco1,max_delays_ns,16.943
pascoite_ntb_eco1,period_ns,0.943
pascoite_ntb_eco1,power_mw,87.4319
pascoite_ntb_eco1,setup_slack_ns,0.027535
pascoite_ntb_eco1,synth_cells,47104
pascoite_ntb_eco1,timed_endpoints,58698
pascoite_ntb_eco1,wire_length_um,470176
pascoite_ntb_eco2,bench_link_throughput_pct,88.89
pascoite_ntb_eco2,bench_write_latency_ns,12.993
pascoite_ntb_eco2,cell_area_um2,9561.77
pascoite_ntb_eco2,core_area_um2,30649
pascoite_ntb_eco2,die_area_um2,31420.7
pascoite_ntb_eco2,eco_nets_rerouted,50
pascoite_ntb_eco2,excepted_endpoints,7428
pascoite_ntb_eco2,exceptions,34
pascoite_ntb_eco2,hold_slack_ns,0.007043
pascoite_ntb_eco2,max_delays_ns,16.833
pascoite_ntb_eco2,period_ns,0.833
pascoite_ntb_eco2,power_mw,99.0149
pascoite_ntb_eco2,setup_slack_ns,0.063333
pascoite_ntb_eco2,synth_cells,48172
pascoite_ntb_eco2,timed_endpoints,61554
pascoite_ntb_eco2,wire_length_um,478066
pascoite_ntb_lp,bench_link_throughput_pct,88.89
pascoite_ntb_lp,bench_write_latency_ns,12.993
pascoite_ntb_lp,cell_area_um2,8978.45
pascoite_ntb_lp,core_area_um2,29321.4
pascoite_ntb_lp,die_area_um2,30076.3
pascoite_ntb_lp,excepted_endpoints,7494
pascoite_ntb_lp,exceptions,34
pascoite_ntb_lp,hold_slack_ns,0.009005
pascoite_ntb_lp,max_delays_ns,16.833
pascoite_ntb_lp,period_ns,0.833
pascoite_ntb_lp,power_mw,56.101
pascoite_ntb_lp,setup_slack_ns,0.072213
pascoite_ntb_lp,synth_cells,41231
pascoite_ntb_lp,timed_endpoints,61986
pascoite_ntb_lp,wire_length_um,450160
