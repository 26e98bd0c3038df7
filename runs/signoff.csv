name,figure,value
mazurka,bench_distances_per_cycle,0.853
mazurka,bench_merge_cycles,35
mazurka,bench_peak_end_ns,3520
mazurka,bench_peak_start_ns,2880
mazurka,bench_unpadded_distances_per_cycle,0.764
mazurka,cell_area_um2,7266.44
mazurka,core_area_um2,138312
mazurka,die_area_um2,138312
mazurka,excepted_endpoints,1254
mazurka,exceptions,13
mazurka,hold_slack_ns,0.005986
mazurka,max_delays_ns,29.5
mazurka,period_ns,1.25
mazurka,power_mw,195.045
mazurka,setup_slack_ns,0.125915
mazurka,synth_cells,34292
mazurka,timed_endpoints,56048
mazurka,wire_length_um,694743
mazurka_1.2,bench_distances_per_cycle,0.853
mazurka_1.2,bench_merge_cycles,35
mazurka_1.2,bench_peak_end_ns,3520
mazurka_1.2,bench_peak_start_ns,2880
mazurka_1.2,bench_unpadded_distances_per_cycle,0.764
mazurka_1.2,cell_area_um2,6666.09
mazurka_1.2,core_area_um2,138312
mazurka_1.2,die_area_um2,138312
mazurka_1.2,excepted_endpoints,1660
mazurka_1.2,exceptions,13
mazurka_1.2,hold_slack_ns,0.004597
mazurka_1.2,max_delays_ns,29.5
mazurka_1.2,period_ns,1.25
mazurka_1.2,power_mw,186.836
mazurka_1.2,setup_slack_ns,0.182382
mazurka_1.2,synth_cells,32219
mazurka_1.2,timed_endpoints,56942
mazurka_1.2,wire_length_um,671315
mazurka_1.4,bench_distances_per_cycle,0.853
mazurka_1.4,bench_merge_cycles,35
mazurka_1.4,bench_peak_end_ns,3520
mazurka_1.4,bench_peak_start_ns,2880
mazurka_1.4,bench_unpadded_distances_per_cycle,0.764
mazurka_1.4,cell_area_um2,6895.57
mazurka_1.4,core_area_um2,138312
mazurka_1.4,die_area_um2,138312
mazurka_1.4,excepted_endpoints,22488
mazurka_1.4,exceptions,13
mazurka_1.4,hold_slack_ns,0.009111
mazurka_1.4,max_delays_ns,29.5
mazurka_1.4,period_ns,1.25
mazurka_1.4,power_mw,187.216
mazurka_1.4,setup_slack_ns,0.176358
mazurka_1.4,synth_cells,33287
mazurka_1.4,timed_endpoints,56962
mazurka_1.4,wire_length_um,687981
mazurka_1.5,bench_distances_per_cycle,0.833
mazurka_1.5,bench_merge_cycles,35
mazurka_1.5,bench_peak_end_ns,3440
mazurka_1.5,bench_peak_start_ns,2800
mazurka_1.5,bench_unpadded_distances_per_cycle,0.746
mazurka_1.5,cell_area_um2,7031.48
mazurka_1.5,core_area_um2,138312
mazurka_1.5,die_area_um2,138312
mazurka_1.5,excepted_endpoints,22488
mazurka_1.5,exceptions,13
mazurka_1.5,hold_slack_ns,0.008557
mazurka_1.5,max_delays_ns,29.5
mazurka_1.5,period_ns,1.25
mazurka_1.5,power_mw,186.631
mazurka_1.5,setup_slack_ns,0.149559
mazurka_1.5,synth_cells,33287
mazurka_1.5,timed_endpoints,56962
mazurka_1.5,wire_length_um,677757
mazurka_900,bench_distances_per_cycle,0.838
mazurka_900,bench_merge_cycles,35
mazurka_900,bench_peak_end_ns,2488.6
mazurka_900,bench_peak_start_ns,1919.8
mazurka_900,bench_unpadded_distances_per_cycle,0.75
mazurka_900,cell_area_um2,6821.81
mazurka_900,core_area_um2,138312
mazurka_900,die_area_um2,138312
mazurka_900,excepted_endpoints,1660
mazurka_900,exceptions,13
mazurka_900,hold_slack_ns,0.004715
mazurka_900,max_delays_ns,29.222
mazurka_900,period_ns,1.111
mazurka_900,power_mw,206.845
mazurka_900,setup_slack_ns,0.107919
mazurka_900,synth_cells,31939
mazurka_900,timed_endpoints,56942
mazurka_900,wire_length_um,673471
mazurka_counter_clear,bench_distances_per_cycle,0.853
mazurka_counter_clear,bench_merge_cycles,35
mazurka_counter_clear,bench_peak_end_ns,3520
mazurka_counter_clear,bench_peak_start_ns,2880
mazurka_counter_clear,bench_unpadded_distances_per_cycle,0.764
mazurka_counter_clear,cell_area_um2,7273.12
mazurka_counter_clear,core_area_um2,138312
mazurka_counter_clear,die_area_um2,138312
mazurka_counter_clear,excepted_endpoints,2022
mazurka_counter_clear,exceptions,13
mazurka_counter_clear,hold_slack_ns,0.005986
mazurka_counter_clear,max_delays_ns,29.5
mazurka_counter_clear,period_ns,1.25
mazurka_counter_clear,power_mw,195.049
mazurka_counter_clear,setup_slack_ns,0.12377
mazurka_counter_clear,synth_cells,34479
mazurka_counter_clear,timed_endpoints,56048
mazurka_counter_clear,wire_length_um,697648
search_slice,bench_distances_per_cycle,0.853
search_slice,bench_merge_cycles,35
search_slice,bench_peak_end_ns,3520
search_slice,bench_peak_start_ns,2880
search_slice,bench_unpadded_distances_per_cycle,0.764
search_slice,cell_area_um2,5738.64
search_slice,core_area_um2,19261.9
search_slice,die_area_um2,19261.9
search_slice,excepted_endpoints,0
search_slice,exceptions,1
search_slice,hold_slack_ns,0.008937
search_slice,period_ns,1.25
search_slice,power_mw,35.9803
search_slice,setup_slack_ns,0.105734
search_slice,synth_cells,30812
search_slice,timed_endpoints,43948
search_slice,wire_length_um,240562
search_slice_1.2,bench_distances_per_cycle,0.853
search_slice_1.2,bench_merge_cycles,35
search_slice_1.2,bench_peak_end_ns,3520
search_slice_1.2,bench_peak_start_ns,2880
search_slice_1.2,bench_unpadded_distances_per_cycle,0.764
search_slice_1.2,cell_area_um2,5329.59
search_slice_1.2,core_area_um2,18510.8
search_slice_1.2,die_area_um2,18510.8
search_slice_1.2,excepted_endpoints,0
search_slice_1.2,exceptions,1
search_slice_1.2,hold_slack_ns,0.011136
search_slice_1.2,period_ns,1.25
search_slice_1.2,power_mw,34.2034
search_slice_1.2,setup_slack_ns,0.126123
search_slice_1.2,synth_cells,27188
search_slice_1.2,timed_endpoints,44837
search_slice_1.2,wire_length_um,227165
search_slice_1.4,bench_distances_per_cycle,0.853
search_slice_1.4,bench_merge_cycles,35
search_slice_1.4,bench_peak_end_ns,3520
search_slice_1.4,bench_peak_start_ns,2880
search_slice_1.4,bench_unpadded_distances_per_cycle,0.764
search_slice_1.4,cell_area_um2,5447.85
search_slice_1.4,core_area_um2,18671.7
search_slice_1.4,die_area_um2,18671.7
search_slice_1.4,excepted_endpoints,0
search_slice_1.4,exceptions,1
search_slice_1.4,hold_slack_ns,0.008233
search_slice_1.4,period_ns,1.25
search_slice_1.4,power_mw,34.248
search_slice_1.4,setup_slack_ns,0.106351
search_slice_1.4,synth_cells,27752
search_slice_1.4,timed_endpoints,44902
search_slice_1.4,wire_length_um,227470
search_slice_1.5,bench_distances_per_cycle,0.833
search_slice_1.5,bench_merge_cycles,35
search_slice_1.5,bench_peak_end_ns,3440
search_slice_1.5,bench_peak_start_ns,2800
search_slice_1.5,bench_unpadded_distances_per_cycle,0.746
search_slice_1.5,cell_area_um2,5520.83
search_slice_1.5,core_area_um2,18671.7
search_slice_1.5,die_area_um2,18671.7
search_slice_1.5,excepted_endpoints,0
search_slice_1.5,exceptions,1
search_slice_1.5,hold_slack_ns,0.012115
search_slice_1.5,period_ns,1.25
search_slice_1.5,power_mw,34.0731
search_slice_1.5,setup_slack_ns,0.131488
search_slice_1.5,synth_cells,27831
search_slice_1.5,timed_endpoints,44910
search_slice_1.5,wire_length_um,232685
search_slice_900,bench_distances_per_cycle,0.838
search_slice_900,bench_merge_cycles,35
search_slice_900,bench_peak_end_ns,2488.6
search_slice_900,bench_peak_start_ns,1919.8
search_slice_900,bench_unpadded_distances_per_cycle,0.75
search_slice_900,cell_area_um2,5339.49
search_slice_900,core_area_um2,18510.8
search_slice_900,die_area_um2,18510.8
search_slice_900,excepted_endpoints,0
search_slice_900,exceptions,1
search_slice_900,hold_slack_ns,0.00947
search_slice_900,period_ns,1.111
search_slice_900,power_mw,37.4224
search_slice_900,setup_slack_ns,0.064655
search_slice_900,synth_cells,27306
search_slice_900,timed_endpoints,44837
search_slice_900,wire_length_um,223905
