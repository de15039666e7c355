name,figure,value
pascoite_ntb,bench_link_throughput_pct,88.89
pascoite_ntb,bench_write_latency_ns,12.676
pascoite_ntb,cell_area_um2,9135.1
pascoite_ntb,core_area_um2,30092.3
pascoite_ntb,die_area_um2,30857
pascoite_ntb,excepted_endpoints,7238
pascoite_ntb,exceptions,33
pascoite_ntb,hold_slack_ns,0.009879
pascoite_ntb,max_delays_ns,16.943
pascoite_ntb,period_ns,0.943
pascoite_ntb,power_mw,87.4736
pascoite_ntb,setup_slack_ns,0.045319
pascoite_ntb,synth_cells,46705
pascoite_ntb,timed_endpoints,58698
pascoite_ntb,wire_length_um,476053
