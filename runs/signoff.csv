name,figure,value
cqe_slice,bench_cycles,2978
cqe_slice,bench_merges_per_kcycle,1957
cqe_slice,bench_merges_per_kcycle_random,1669
cqe_slice,cell_area_um2,3246.94
cqe_slice,core_area_um2,14290.5
cqe_slice,die_area_um2,18590.4
cqe_slice,excepted_endpoints,0
cqe_slice,exceptions,2
cqe_slice,hold_slack_ns,0.006747
cqe_slice,period_ns,1
cqe_slice,power_mw,36.8198
cqe_slice,setup_slack_ns,0.111176
cqe_slice,synth_cells,13131
cqe_slice,timed_endpoints,25700
cqe_slice,wire_length_um,223718
cqe_top,bench_cycles,2978
cqe_top,bench_merges_per_kcycle,1957
cqe_top,bench_merges_per_kcycle_random,1669
cqe_top,cell_area_um2,6224.95
cqe_top,core_area_um2,109192
cqe_top,die_area_um2,109925
cqe_top,excepted_endpoints,12
cqe_top,exceptions,6
cqe_top,hold_slack_ns,-0.001326
cqe_top,max_delays_ns,1.833
cqe_top,period_ns,1
cqe_top,power_mw,177.361
cqe_top,setup_slack_ns,0.083532
cqe_top,synth_cells,28107
cqe_top,timed_endpoints,39690
cqe_top,wire_length_um,737975
