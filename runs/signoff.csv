name,figure,value
oec_top,bench_action_interval_cycles,3
oec_top,bench_action_latency_cycles,7
oec_top,bench_pair4_action_interval_cycles,3
oec_top,bench_pair4_report_interval_cycles,3
oec_top,bench_pair8_action_interval_cycles,3
oec_top,bench_pair8_report_interval_cycles,3
oec_top,bench_report_interval_cycles,3
oec_top,bench_report_latency_cycles,7
oec_top,bench_zero_quantity_rejects,51
oec_top,cell_area_um2,6681.43
oec_top,core_area_um2,30000.2
oec_top,die_area_um2,36824.2
oec_top,excepted_endpoints,7274
oec_top,exceptions,15
oec_top,hold_slack_ns,0.01588
oec_top,max_delays_ns,11.25
oec_top,period_ns,1.25
oec_top,power_mw,60.2053
oec_top,setup_slack_ns,0.030372
oec_top,synth_cells,36913
oec_top,timed_endpoints,56502
oec_top,wire_length_um,531768
