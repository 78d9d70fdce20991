name,figure,value
oec_top,bench_action_interval_cycles,3
oec_top,bench_action_latency_cycles,7
oec_top,bench_fill_zero_reports,65
oec_top,bench_pair4_action_interval_cycles,3
oec_top,bench_pair4_report_interval_cycles,3
oec_top,bench_pair8_action_interval_cycles,3
oec_top,bench_pair8_report_interval_cycles,3
oec_top,bench_report_interval_cycles,3
oec_top,bench_report_latency_cycles,7
oec_top,bench_zero_quantity_rejects,65
oec_top,cell_area_um2,6885.8
oec_top,core_area_um2,30000.2
oec_top,die_area_um2,36824.2
oec_top,excepted_endpoints,7250
oec_top,exceptions,15
oec_top,hold_slack_ns,0.016712
oec_top,max_delays_ns,11.25
oec_top,period_ns,1.25
oec_top,power_mw,60.597
oec_top,setup_slack_ns,0.207708
oec_top,synth_cells,37030
oec_top,timed_endpoints,57306
oec_top,wire_length_um,535235
oec_top_b4,bench_action_interval_cycles,3
oec_top_b4,bench_action_latency_cycles,7
oec_top_b4,bench_fill_zero_reports,103
oec_top_b4,bench_pair4_action_interval_cycles,3
oec_top_b4,bench_pair4_report_interval_cycles,3
oec_top_b4,bench_report_interval_cycles,3
oec_top_b4,bench_report_latency_cycles,7
oec_top_b4,bench_zero_quantity_rejects,68
oec_top_b4,cell_area_um2,6148.53
oec_top_b4,core_area_um2,23618.2
oec_top_b4,die_area_um2,24970.3
oec_top_b4,excepted_endpoints,5484
oec_top_b4,exceptions,11
oec_top_b4,hold_slack_ns,0.017869
oec_top_b4,max_delays_ns,11.25
oec_top_b4,period_ns,1.25
oec_top_b4,power_mw,42.0676
oec_top_b4,setup_slack_ns,0.091226
oec_top_b4,synth_cells,33656
oec_top_b4,timed_endpoints,35156
oec_top_b4,wire_length_um,395504
oec_top_g900,bench_action_interval_cycles,3
oec_top_g900,bench_action_latency_cycles,7
oec_top_g900,bench_fill_zero_reports,61
oec_top_g900,bench_pair4_action_interval_cycles,3.002
oec_top_g900,bench_pair4_report_interval_cycles,3.001
oec_top_g900,bench_pair8_action_interval_cycles,3.013
oec_top_g900,bench_pair8_report_interval_cycles,3.013
oec_top_g900,bench_report_interval_cycles,3
oec_top_g900,bench_report_latency_cycles,7
oec_top_g900,bench_zero_quantity_rejects,55
oec_top_g900,cell_area_um2,6885.8
oec_top_g900,core_area_um2,30000.2
oec_top_g900,die_area_um2,36824.2
oec_top_g900,excepted_endpoints,7250
oec_top_g900,exceptions,15
oec_top_g900,hold_slack_ns,0.016712
oec_top_g900,max_delays_ns,11.111
oec_top_g900,period_ns,1.111
oec_top_g900,power_mw,67.5102
oec_top_g900,setup_slack_ns,0.068708
oec_top_g900,synth_cells,37030
oec_top_g900,timed_endpoints,57306
oec_top_g900,wire_length_um,535235
