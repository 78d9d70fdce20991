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
oec_top_g900,bench_action_interval_cycles,3
oec_top_g900,bench_action_latency_cycles,7
oec_top_g900,bench_pair4_action_interval_cycles,3.002
oec_top_g900,bench_pair4_report_interval_cycles,3.001
oec_top_g900,bench_pair8_action_interval_cycles,3.013
oec_top_g900,bench_pair8_report_interval_cycles,3.013
oec_top_g900,bench_report_interval_cycles,3
oec_top_g900,bench_report_latency_cycles,7
oec_top_g900,bench_zero_quantity_rejects,57
oec_top_g900,cell_area_um2,6733.57
oec_top_g900,core_area_um2,30000.2
oec_top_g900,die_area_um2,36824.2
oec_top_g900,excepted_endpoints,7274
oec_top_g900,exceptions,15
oec_top_g900,hold_slack_ns,0.016413
oec_top_g900,max_delays_ns,11.111
oec_top_g900,period_ns,1.111
oec_top_g900,power_mw,66.8076
oec_top_g900,setup_slack_ns,0.048326
oec_top_g900,synth_cells,37192
oec_top_g900,timed_endpoints,56502
oec_top_g900,wire_length_um,524951
oec_top_g900_eco,bench_action_interval_cycles,3
oec_top_g900_eco,bench_action_latency_cycles,7
oec_top_g900_eco,bench_fill_zero_reports,61
oec_top_g900_eco,bench_pair4_action_interval_cycles,3.002
oec_top_g900_eco,bench_pair4_report_interval_cycles,3.001
oec_top_g900_eco,bench_pair8_action_interval_cycles,3.013
oec_top_g900_eco,bench_pair8_report_interval_cycles,3.013
oec_top_g900_eco,bench_report_interval_cycles,3
oec_top_g900_eco,bench_report_latency_cycles,7
oec_top_g900_eco,bench_zero_quantity_rejects,55
oec_top_g900_eco,cell_area_um2,6733.57
oec_top_g900_eco,core_area_um2,30000.2
oec_top_g900_eco,die_area_um2,36824.2
oec_top_g900_eco,excepted_endpoints,7274
oec_top_g900_eco,exceptions,15
oec_top_g900_eco,hold_slack_ns,0.016413
oec_top_g900_eco,max_delays_ns,11.111
oec_top_g900_eco,period_ns,1.111
oec_top_g900_eco,power_mw,66.8078
oec_top_g900_eco,setup_slack_ns,0.048326
oec_top_g900_eco,synth_cells,37064
oec_top_g900_eco,timed_endpoints,56502
oec_top_g900_eco,wire_length_um,525048
