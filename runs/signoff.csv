name,figure,value
brayer_msu,bench_workload_cycles,2400
brayer_msu,bench_workload_groups,2042
brayer_msu,bench_workload_updates,179
brayer_msu,cell_area_um2,7372.42
brayer_msu,core_area_um2,20467.2
brayer_msu,die_area_um2,21102.7
brayer_msu,excepted_endpoints,484
brayer_msu,exceptions,6
brayer_msu,hold_slack_ns,0.008203
brayer_msu,max_delays_ns,1.25
brayer_msu,period_ns,1.25
brayer_msu,power_mw,68.6828
brayer_msu,setup_slack_ns,0.033782
brayer_msu,synth_cells,48707
brayer_msu,timed_endpoints,32996
brayer_msu,wire_length_um,435723
brayer_msu,workload_input_slack,0
