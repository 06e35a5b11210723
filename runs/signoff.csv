name,figure,value
vsu,bench_cycles,40899
vsu,bench_short_store_bytes_per_cycle,64
vsu,bench_short_store_limited_bytes_per_cycle,13.6898
vsu,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu,bench_strided_lines_per_cycle,1
vsu,bench_unit_stride_bytes_per_cycle,64
vsu,cell_area_um2,3053.04
vsu,core_area_um2,68099.9
vsu,die_area_um2,68361.9
vsu,excepted_endpoints,1468
vsu,exceptions,30
vsu,hold_slack_ns,0.006043
vsu,max_delays_ns,11.25
vsu,period_ns,1.25
vsu,power_mw,133.844
vsu,setup_slack_ns,0.2403
vsu,synth_cells,12945
vsu,timed_endpoints,26184
vsu,wire_length_um,794008
vsu-eco,bench_cycles,40899
vsu-eco,bench_short_store_bytes_per_cycle,64
vsu-eco,bench_short_store_limited_bytes_per_cycle,13.6898
vsu-eco,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu-eco,bench_strided_lines_per_cycle,1
vsu-eco,bench_unit_stride_bytes_per_cycle,64
vsu-eco,cell_area_um2,2922.05
vsu-eco,core_area_um2,68099.9
vsu-eco,die_area_um2,68361.9
vsu-eco,excepted_endpoints,1404
vsu-eco,exceptions,30
vsu-eco,hold_slack_ns,0.004295
vsu-eco,max_delays_ns,11.25
vsu-eco,period_ns,1.25
vsu-eco,power_mw,133.315
vsu-eco,setup_slack_ns,0.09524
vsu-eco,synth_cells,12923
vsu-eco,timed_endpoints,25984
vsu-eco,wire_length_um,778993
vsu_900,bench_cycles,40899
vsu_900,bench_short_store_bytes_per_cycle,64
vsu_900,bench_short_store_limited_bytes_per_cycle,13.6898
vsu_900,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu_900,bench_strided_lines_per_cycle,1
vsu_900,bench_unit_stride_bytes_per_cycle,64
vsu_900,cell_area_um2,3053.04
vsu_900,core_area_um2,68099.9
vsu_900,die_area_um2,68361.9
vsu_900,excepted_endpoints,1468
vsu_900,exceptions,30
vsu_900,hold_slack_ns,0.006043
vsu_900,max_delays_ns,12.361
vsu_900,period_ns,1.111
vsu_900,power_mw,150.584
vsu_900,setup_slack_ns,0.1013
vsu_900,synth_cells,12945
vsu_900,timed_endpoints,26184
vsu_900,wire_length_um,794008
vsu_slice,bench_cycles,6130
vsu_slice,cell_area_um2,4338.26
vsu_slice,core_area_um2,10826.5
vsu_slice,die_area_um2,11309.8
vsu_slice,excepted_endpoints,13760
vsu_slice,exceptions,34
vsu_slice,hold_slack_ns,0.004662
vsu_slice,max_delays_ns,6.75
vsu_slice,period_ns,1.25
vsu_slice,power_mw,27.1082
vsu_slice,setup_slack_ns,0.004001
vsu_slice,synth_cells,21941
vsu_slice,timed_endpoints,25772
vsu_slice,wire_length_um,229734
vsu_slice-eco,bench_cycles,6130
vsu_slice-eco,cell_area_um2,4348.12
vsu_slice-eco,core_area_um2,10826.5
vsu_slice-eco,die_area_um2,11309.8
vsu_slice-eco,excepted_endpoints,13696
vsu_slice-eco,exceptions,34
vsu_slice-eco,hold_slack_ns,0.00556
vsu_slice-eco,max_delays_ns,6.75
vsu_slice-eco,period_ns,1.25
vsu_slice-eco,power_mw,27.1614
vsu_slice-eco,setup_slack_ns,0.027561
vsu_slice-eco,synth_cells,22151
vsu_slice-eco,timed_endpoints,25772
vsu_slice-eco,wire_length_um,233022
vsu_slice_900,bench_cycles,6130
vsu_slice_900,cell_area_um2,4338.26
vsu_slice_900,core_area_um2,10826.5
vsu_slice_900,die_area_um2,11309.8
vsu_slice_900,excepted_endpoints,13760
vsu_slice_900,exceptions,34
vsu_slice_900,hold_slack_ns,0.004662
vsu_slice_900,max_delays_ns,7.861
vsu_slice_900,period_ns,1.111
vsu_slice_900,power_mw,30.4929
vsu_slice_900,setup_slack_ns,0.010754
vsu_slice_900,synth_cells,21941
vsu_slice_900,timed_endpoints,25772
vsu_slice_900,wire_length_um,229734
vsu_splitter,bench_cycles,40899
vsu_splitter,bench_short_store_bytes_per_cycle,64
vsu_splitter,bench_short_store_limited_bytes_per_cycle,13.6898
vsu_splitter,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu_splitter,bench_strided_lines_per_cycle,1
vsu_splitter,bench_unit_stride_bytes_per_cycle,64
vsu_splitter,cell_area_um2,6561.15
vsu_splitter,core_area_um2,9517.82
vsu_splitter,die_area_um2,9979.2
vsu_splitter,excepted_endpoints,1634
vsu_splitter,exceptions,30
vsu_splitter,hold_slack_ns,0.011196
vsu_splitter,max_delays_ns,6.75
vsu_splitter,period_ns,1.25
vsu_splitter,power_mw,14.1822
vsu_splitter,setup_slack_ns,0.034211
vsu_splitter,synth_cells,36556
vsu_splitter,timed_endpoints,30970
vsu_splitter,wire_length_um,275635
vsu_splitter-eco,bench_cycles,40899
vsu_splitter-eco,bench_short_store_bytes_per_cycle,64
vsu_splitter-eco,bench_short_store_limited_bytes_per_cycle,13.6898
vsu_splitter-eco,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu_splitter-eco,bench_strided_lines_per_cycle,1
vsu_splitter-eco,bench_unit_stride_bytes_per_cycle,64
vsu_splitter-eco,cell_area_um2,6525.95
vsu_splitter-eco,core_area_um2,9517.82
vsu_splitter-eco,die_area_um2,9979.2
vsu_splitter-eco,excepted_endpoints,1544
vsu_splitter-eco,exceptions,30
vsu_splitter-eco,hold_slack_ns,0.010191
vsu_splitter-eco,max_delays_ns,6.75
vsu_splitter-eco,period_ns,1.25
vsu_splitter-eco,power_mw,14.1284
vsu_splitter-eco,setup_slack_ns,0.036956
vsu_splitter-eco,synth_cells,35922
vsu_splitter-eco,timed_endpoints,30916
vsu_splitter-eco,wire_length_um,267444
vsu_splitter_900,bench_cycles,40899
vsu_splitter_900,bench_short_store_bytes_per_cycle,64
vsu_splitter_900,bench_short_store_limited_bytes_per_cycle,13.6898
vsu_splitter_900,bench_short_store_unaligned_bytes_per_cycle,36.0563
vsu_splitter_900,bench_strided_lines_per_cycle,1
vsu_splitter_900,bench_unit_stride_bytes_per_cycle,64
vsu_splitter_900,cell_area_um2,6561.15
vsu_splitter_900,core_area_um2,9517.82
vsu_splitter_900,die_area_um2,9979.2
vsu_splitter_900,excepted_endpoints,1634
vsu_splitter_900,exceptions,30
vsu_splitter_900,hold_slack_ns,0.011196
vsu_splitter_900,max_delays_ns,7.861
vsu_splitter_900,period_ns,1.111
vsu_splitter_900,power_mw,15.8916
vsu_splitter_900,setup_slack_ns,0.022316
vsu_splitter_900,synth_cells,36556
vsu_splitter_900,timed_endpoints,30970
vsu_splitter_900,wire_length_um,275635
