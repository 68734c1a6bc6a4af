name,figure,value
gmtt_slice,bench_cycles,7045
gmtt_slice,bench_hit_latency_max_cycles,19
gmtt_slice,bench_idle_end_ns,7045.5
gmtt_slice,bench_idle_start_ns,6045.5
gmtt_slice,bench_translations_per_kcycle,4000
gmtt_slice,bench_workload_end_ns,5528.5
gmtt_slice,bench_workload_start_ns,3528.5
gmtt_slice,cell_area_um2,9763.83
gmtt_slice,core_area_um2,29028
gmtt_slice,die_area_um2,29813.4
gmtt_slice,excepted_endpoints,0
gmtt_slice,exceptions,3
gmtt_slice,hold_slack_ns,0.0098
gmtt_slice,period_ns,1
gmtt_slice,power_mw,65.8834
gmtt_slice,setup_slack_ns,0.040405
gmtt_slice,synth_cells,55332
gmtt_slice,timed_endpoints,97965
gmtt_slice,wire_length_um,613970
gmtt_top,bench_cycles,7045
gmtt_top,bench_hit_latency_max_cycles,19
gmtt_top,bench_idle_end_ns,7045.5
gmtt_top,bench_idle_start_ns,6045.5
gmtt_top,bench_translations_per_kcycle,4000
gmtt_top,bench_workload_end_ns,5528.5
gmtt_top,bench_workload_start_ns,3528.5
gmtt_top,cell_area_um2,8643.17
gmtt_top,core_area_um2,68361
gmtt_top,die_area_um2,336805
gmtt_top,excepted_endpoints,50069
gmtt_top,exceptions,20
gmtt_top,hold_slack_ns,0.011358
gmtt_top,max_delays_ns,10.75
gmtt_top,period_ns,1
gmtt_top,power_mw,539.541
gmtt_top,setup_slack_ns,0.013017
gmtt_top,synth_cells,31679
gmtt_top,timed_endpoints,115770
gmtt_top,wire_length_um,1.50859e+06
