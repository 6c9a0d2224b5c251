name,figure,value
dmvr-a,bench_cycles,2854
dmvr-a,bench_subblock_cycles,53
dmvr-a,bench_window_latency_cycles,49
dmvr-a,cell_area_um2,12198.1
dmvr-a,core_area_um2,46757.2
dmvr-a,die_area_um2,47709
dmvr-a,excepted_endpoints,317
dmvr-a,exceptions,19
dmvr-a,hold_slack_ns,-0.014357
dmvr-a,max_delays_ns,13.409
dmvr-a,period_ns,0.909
dmvr-a,power_mw,102.76
dmvr-a,setup_slack_ns,-0.078431
dmvr-a,synth_cells,72766
dmvr-a,timed_endpoints,54753
dmvr-a,wire_length_um,920792
