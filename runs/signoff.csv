name,figure,value
search_slice,bench_distances_per_cycle,0.853
search_slice,bench_merge_cycles,35
search_slice,bench_peak_end_ns,3520
search_slice,bench_peak_start_ns,2880
search_slice,bench_unpadded_distances_per_cycle,0.764
search_slice,cell_area_um2,5837.5
search_slice,core_area_um2,19261.9
search_slice,die_area_um2,19261.9
search_slice,excepted_endpoints,0
search_slice,exceptions,2
search_slice,hold_slack_ns,0.006676
search_slice,period_ns,1.25
search_slice,power_mw,35.2901
search_slice,setup_slack_ns,0.121219
search_slice,synth_cells,30812
search_slice,timed_endpoints,35424
search_slice,wire_length_um,237669
