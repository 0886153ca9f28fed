name,figure,value
mlse_dim,bench_cycles,4874
mlse_dim,bench_random_accepted,42540
mlse_dim,bench_random_dropped,5324
mlse_dim,bench_random_updates_per_beat,7.11
mlse_dim,bench_updates_per_cycle,8
mlse_dim,bench_workload_end_ns,4783
mlse_dim,bench_workload_start_ns,2899
mlse_dim,cell_area_um2,5328.64
mlse_dim,core_area_um2,11866.3
mlse_dim,die_area_um2,12342.2
mlse_dim,excepted_endpoints,0
mlse_dim,exceptions,1
mlse_dim,hold_slack_ns,0.003868
mlse_dim,period_ns,0.941176
mlse_dim,power_mw,84.0789
mlse_dim,setup_slack_ns,-0.00747
mlse_dim,synth_cells,32166
mlse_dim,timed_endpoints,29102
mlse_dim,wire_length_um,319485
mlse_top,bench_cycles,4874
mlse_top,bench_random_accepted,42540
mlse_top,bench_random_dropped,5324
mlse_top,bench_random_updates_per_beat,7.11
mlse_top,bench_updates_per_cycle,8
mlse_top,bench_workload_end_ns,4783
mlse_top,bench_workload_start_ns,2899
mlse_top,cell_area_um2,5552.52
mlse_top,core_area_um2,84197.6
mlse_top,die_area_um2,85473.9
mlse_top,excepted_endpoints,132
mlse_top,exceptions,18
mlse_top,hold_slack_ns,-0.001339
mlse_top,max_delays_ns,2.82353
mlse_top,period_ns,4.70588
mlse_top,power_mw,374.616
mlse_top,setup_slack_ns,-0.001963
mlse_top,synth_cells,20069
mlse_top,timed_endpoints,50477
mlse_top,wire_length_um,1.07154e+06
