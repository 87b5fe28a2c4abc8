name,figure,value
brayer_msu,bench_workload_cycles,2400
brayer_msu,bench_workload_groups,2042
brayer_msu,bench_workload_updates,179
brayer_msu,cell_area_um2,7336.51
brayer_msu,core_area_um2,20467.2
brayer_msu,die_area_um2,21102.7
brayer_msu,excepted_endpoints,484
brayer_msu,exceptions,6
brayer_msu,hold_slack_ns,0.009338
brayer_msu,max_delays_ns,1.25
brayer_msu,period_ns,1.25
brayer_msu,power_mw,68.2385
brayer_msu,setup_slack_ns,0.155893
brayer_msu,synth_cells,44720
brayer_msu,timed_endpoints,33446
brayer_msu,wire_length_um,452686
brayer_msu,workload_input_slack,0
brayer_msu-900,bench_workload_cycles,2400
brayer_msu-900,bench_workload_groups,2042
brayer_msu-900,bench_workload_updates,179
brayer_msu-900,cell_area_um2,7336.51
brayer_msu-900,core_area_um2,20467.2
brayer_msu-900,die_area_um2,21102.7
brayer_msu-900,excepted_endpoints,484
brayer_msu-900,exceptions,6
brayer_msu-900,hold_slack_ns,0.009338
brayer_msu-900,max_delays_ns,1.111
brayer_msu-900,period_ns,1.111
brayer_msu-900,power_mw,74.5193
brayer_msu-900,setup_slack_ns,0.016893
brayer_msu-900,synth_cells,44720
brayer_msu-900,timed_endpoints,33446
brayer_msu-900,wire_length_um,452686
brayer_msu-900,workload_input_slack,0
