name,figure,value
gmtt_slice,bench_cycles,7045
gmtt_slice,bench_hit_latency_max_cycles,19
gmtt_slice,bench_idle_end_ns,7045.5
gmtt_slice,bench_idle_start_ns,6045.5
gmtt_slice,bench_translations_per_kcycle,4000
gmtt_slice,bench_workload_end_ns,5528.5
gmtt_slice,bench_workload_start_ns,3528.5
gmtt_slice,cell_area_um2,10329.2
gmtt_slice,core_area_um2,29028
gmtt_slice,die_area_um2,29813.4
gmtt_slice,excepted_endpoints,0
gmtt_slice,exceptions,3
gmtt_slice,hold_slack_ns,0.012293
gmtt_slice,period_ns,1
gmtt_slice,power_mw,65.7482
gmtt_slice,setup_slack_ns,0.044395
gmtt_slice,synth_cells,57460
gmtt_slice,timed_endpoints,103933
gmtt_slice,wire_length_um,622686
gmtt_top,bench_cycles,7045
gmtt_top,bench_hit_latency_max_cycles,19
gmtt_top,bench_idle_end_ns,7045.5
gmtt_top,bench_idle_start_ns,6045.5
gmtt_top,bench_translations_per_kcycle,4000
gmtt_top,bench_workload_end_ns,5528.5
gmtt_top,bench_workload_start_ns,3528.5
gmtt_top,cell_area_um2,8215.28
gmtt_top,core_area_um2,68361
gmtt_top,die_area_um2,336805
gmtt_top,excepted_endpoints,50065
gmtt_top,exceptions,19
gmtt_top,hold_slack_ns,0.012508
gmtt_top,max_delays_ns,8.75
gmtt_top,period_ns,1
gmtt_top,power_mw,538.09
gmtt_top,setup_slack_ns,0.014058
gmtt_top,synth_cells,31269
gmtt_top,timed_endpoints,115754
gmtt_top,wire_length_um,1.48911e+06
