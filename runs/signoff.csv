name,figure,value
cqe_slice,bench_cycles,2978
cqe_slice,bench_merges_per_kcycle,1957
cqe_slice,bench_merges_per_kcycle_random,1669
cqe_slice,cell_area_um2,3271.64
cqe_slice,core_area_um2,14290.5
cqe_slice,die_area_um2,18590.4
cqe_slice,excepted_endpoints,0
cqe_slice,exceptions,2
cqe_slice,hold_slack_ns,0.003523
cqe_slice,period_ns,1
cqe_slice,power_mw,36.9922
cqe_slice,setup_slack_ns,0.161426
cqe_slice,synth_cells,13247
cqe_slice,timed_endpoints,25700
cqe_slice,wire_length_um,222839
