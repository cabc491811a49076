name,figure,value
foulard_dmm,bench_cluster_cycles,1194
foulard_dmm,bench_idle_end_ns,21364
foulard_dmm,bench_idle_start_ns,16920
foulard_dmm,bench_load_end_ns,16316
foulard_dmm,bench_load_start_ns,4376
foulard_dmm,bench_shell_lanes,1
foulard_dmm,cell_area_um2,9099.23
foulard_dmm,cluster_period_vs_plan,1.03826
foulard_dmm,core_area_um2,27337.5
foulard_dmm,die_area_um2,28071.2
foulard_dmm,excepted_endpoints,336
foulard_dmm,exceptions,10
foulard_dmm,hold_slack_ns,0.007361
foulard_dmm,max_delays_ns,1
foulard_dmm,period_ns,1.111
foulard_dmm,power_mw,64.5332
foulard_dmm,setup_slack_ns,0.156142
foulard_dmm,synth_cells,58584
foulard_dmm,timed_endpoints,34462
foulard_dmm,wire_length_um,419170
foulard_dmm_1ghz,bench_cluster_cycles,1194
foulard_dmm_1ghz,bench_idle_end_ns,19248
foulard_dmm_1ghz,bench_idle_start_ns,15248
foulard_dmm_1ghz,bench_load_end_ns,14703
foulard_dmm_1ghz,bench_load_start_ns,3956
foulard_dmm_1ghz,bench_shell_lanes,1
foulard_dmm_1ghz,cell_area_um2,9099.23
foulard_dmm_1ghz,cluster_period_vs_plan,1.03826
foulard_dmm_1ghz,core_area_um2,27337.5
foulard_dmm_1ghz,die_area_um2,28071.2
foulard_dmm_1ghz,excepted_endpoints,336
foulard_dmm_1ghz,exceptions,10
foulard_dmm_1ghz,hold_slack_ns,0.007361
foulard_dmm_1ghz,max_delays_ns,1
foulard_dmm_1ghz,period_ns,1
foulard_dmm_1ghz,power_mw,69.4369
foulard_dmm_1ghz,setup_slack_ns,0.045142
foulard_dmm_1ghz,synth_cells,58584
foulard_dmm_1ghz,timed_endpoints,34462
foulard_dmm_1ghz,wire_length_um,419170
foulard_dmm_2l,bench_cluster_cycles,811
foulard_dmm_2l,bench_idle_end_ns,14648
foulard_dmm_2l,bench_idle_start_ns,10648
foulard_dmm_2l,bench_load_end_ns,10107
foulard_dmm_2l,bench_load_start_ns,2807
foulard_dmm_2l,bench_shell_lanes,2
foulard_dmm_2l,cell_area_um2,10261.3
foulard_dmm_2l,cluster_period_vs_plan,1.01375
foulard_dmm_2l,core_area_um2,29568.2
foulard_dmm_2l,die_area_um2,30331.1
foulard_dmm_2l,excepted_endpoints,336
foulard_dmm_2l,exceptions,10
foulard_dmm_2l,hold_slack_ns,0.00594
foulard_dmm_2l,max_delays_ns,1
foulard_dmm_2l,period_ns,1
foulard_dmm_2l,power_mw,66.8421
foulard_dmm_2l,setup_slack_ns,0.044219
foulard_dmm_2l,synth_cells,68057
foulard_dmm_2l,timed_endpoints,37420
foulard_dmm_2l,wire_length_um,483229
foulard_dmm_eco,bench_cluster_cycles,1194
foulard_dmm_eco,bench_idle_end_ns,21364
foulard_dmm_eco,bench_idle_start_ns,16920
foulard_dmm_eco,bench_load_end_ns,16314
foulard_dmm_eco,bench_load_start_ns,4376
foulard_dmm_eco,bench_shell_lanes,1
foulard_dmm_eco,cell_area_um2,7610.69
foulard_dmm_eco,cluster_period_vs_plan,1.03826
foulard_dmm_eco,core_area_um2,24776.1
foulard_dmm_eco,die_area_um2,25474.8
foulard_dmm_eco,excepted_endpoints,336
foulard_dmm_eco,exceptions,10
foulard_dmm_eco,hold_slack_ns,0.006923
foulard_dmm_eco,max_delays_ns,1
foulard_dmm_eco,period_ns,1.111
foulard_dmm_eco,power_mw,64.2786
foulard_dmm_eco,setup_slack_ns,0.047203
foulard_dmm_eco,synth_cells,47455
foulard_dmm_eco,timed_endpoints,33134
foulard_dmm_eco,wire_length_um,341003
