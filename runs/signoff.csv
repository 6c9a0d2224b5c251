name,figure,value
dmvr-a,bench_cycles,15021
dmvr-a,bench_subblock_cycles,53
dmvr-a,bench_window_latency_cycles,51
dmvr-a,bench_workload_end_ns,2508.9
dmvr-a,cell_area_um2,12495.1
dmvr-a,core_area_um2,46757.2
dmvr-a,die_area_um2,47709
dmvr-a,excepted_endpoints,317
dmvr-a,exceptions,19
dmvr-a,hold_slack_ns,0.010001
dmvr-a,max_delays_ns,13.409
dmvr-a,period_ns,0.909
dmvr-a,power_mw,104.298
dmvr-a,setup_slack_ns,0.021292
dmvr-a,synth_cells,72891
dmvr-a,timed_endpoints,56763
dmvr-a,wire_length_um,897337
dmvr-b,bench_cycles,15021
dmvr-b,bench_subblock_cycles,53
dmvr-b,bench_window_latency_cycles,51
dmvr-b,bench_workload_end_ns,2508.9
dmvr-b,cell_area_um2,12455.9
dmvr-b,core_area_um2,44412.4
dmvr-b,die_area_um2,45344.4
dmvr-b,excepted_endpoints,317
dmvr-b,exceptions,19
dmvr-b,hold_slack_ns,0.010022
dmvr-b,max_delays_ns,13.409
dmvr-b,period_ns,0.909
dmvr-b,power_mw,104.197
dmvr-b,setup_slack_ns,0.006751
dmvr-b,synth_cells,72891
dmvr-b,timed_endpoints,56679
dmvr-b,wire_length_um,897224
