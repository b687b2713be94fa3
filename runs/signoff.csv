name,figure,value
cqe_slice,bench_cycles,2911
cqe_slice,bench_slice_merges_per_kcycle,486
cqe_slice,cell_area_um2,3232.37
cqe_slice,core_area_um2,18265.8
cqe_slice,die_area_um2,18572.1
cqe_slice,excepted_endpoints,0
cqe_slice,exceptions,2
cqe_slice,hold_slack_ns,0.007933
cqe_slice,period_ns,1
cqe_slice,power_mw,38.0042
cqe_slice,setup_slack_ns,0.160342
cqe_slice,synth_cells,13201
cqe_slice,timed_endpoints,25700
cqe_slice,wire_length_um,231289
cqe_slice_eco,bench_cycles,2818
cqe_slice_eco,bench_slice_merges_per_kcycle,484
cqe_slice_eco,cell_area_um2,3294.23
cqe_slice_eco,core_area_um2,18265.8
cqe_slice_eco,die_area_um2,18572.1
cqe_slice_eco,excepted_endpoints,0
cqe_slice_eco,exceptions,2
cqe_slice_eco,hold_slack_ns,0.008316
cqe_slice_eco,period_ns,1
cqe_slice_eco,power_mw,38.0895
cqe_slice_eco,setup_slack_ns,0.036769
cqe_slice_eco,synth_cells,13566
cqe_slice_eco,timed_endpoints,25860
cqe_slice_eco,wire_length_um,234774
cqe_top,bench_cycles,2948
cqe_top,bench_merges_per_kcycle,1957
cqe_top,bench_merges_per_kcycle_paired,1944
cqe_top,bench_merges_per_kcycle_random,1669
cqe_top,cell_area_um2,6502.97
cqe_top,core_area_um2,110609
cqe_top,die_area_um2,111372
cqe_top,excepted_endpoints,12
cqe_top,exceptions,6
cqe_top,hold_slack_ns,0.004598
cqe_top,max_delays_ns,1.833
cqe_top,period_ns,1
cqe_top,power_mw,182.123
cqe_top,setup_slack_ns,0.026847
cqe_top,synth_cells,28188
cqe_top,timed_endpoints,39690
cqe_top,wire_length_um,823431
cqe_top_eco,bench_cycles,2949
cqe_top_eco,bench_merges_per_kcycle,1950
cqe_top_eco,bench_merges_per_kcycle_paired,1934
cqe_top_eco,bench_merges_per_kcycle_random,1721
cqe_top_eco,cell_area_um2,6493.42
cqe_top_eco,core_area_um2,110609
cqe_top_eco,die_area_um2,111372
cqe_top_eco,excepted_endpoints,12
cqe_top_eco,exceptions,6
cqe_top_eco,hold_slack_ns,0.008567
cqe_top_eco,max_delays_ns,1.833
cqe_top_eco,period_ns,1
cqe_top_eco,power_mw,182.62
cqe_top_eco,setup_slack_ns,0.039627
cqe_top_eco,synth_cells,28618
cqe_top_eco,timed_endpoints,39810
cqe_top_eco,wire_length_um,809719
cqe_top_meco,bench_cycles,2949
cqe_top_meco,bench_merges_per_kcycle,1950
cqe_top_meco,bench_merges_per_kcycle_paired,1934
cqe_top_meco,bench_merges_per_kcycle_random,1721
cqe_top_meco,cell_area_um2,6493.42
cqe_top_meco,core_area_um2,110609
cqe_top_meco,die_area_um2,111372
cqe_top_meco,excepted_endpoints,12
cqe_top_meco,exceptions,6
cqe_top_meco,hold_slack_ns,0.00883
cqe_top_meco,max_delays_ns,1.833
cqe_top_meco,period_ns,1
cqe_top_meco,power_mw,182.655
cqe_top_meco,setup_slack_ns,0.040778
cqe_top_meco,synth_cells,28621
cqe_top_meco,timed_endpoints,39810
cqe_top_meco,wire_length_um,817977
