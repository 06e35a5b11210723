name,figure,value
vsu,bench_cycles,48264
vsu,bench_short_store_bytes_per_cycle,13.6898
vsu,bench_strided_lines_per_cycle,1
vsu,bench_unit_stride_bytes_per_cycle,64
vsu,cell_area_um2,2739.09
vsu,core_area_um2,68099.9
vsu,die_area_um2,68361.9
vsu,excepted_endpoints,1486
vsu,exceptions,30
vsu,hold_slack_ns,0.004163
vsu,max_delays_ns,11.25
vsu,period_ns,1.25
vsu,power_mw,129.474
vsu,setup_slack_ns,0.120188
vsu,synth_cells,11653
vsu,timed_endpoints,24506
vsu,wire_length_um,764084
vsu_slice,bench_cycles,6130
vsu_slice,cell_area_um2,4142.88
vsu_slice,core_area_um2,10826.5
vsu_slice,die_area_um2,11309.8
vsu_slice,excepted_endpoints,12832
vsu_slice,exceptions,34
vsu_slice,hold_slack_ns,0.004613
vsu_slice,max_delays_ns,6.75
vsu_slice,period_ns,1.25
vsu_slice,power_mw,26.6842
vsu_slice,setup_slack_ns,0.026152
vsu_slice,synth_cells,21305
vsu_slice,timed_endpoints,24790
vsu_slice,wire_length_um,216338
vsu_splitter,bench_cycles,48264
vsu_splitter,bench_short_store_bytes_per_cycle,13.6898
vsu_splitter,bench_strided_lines_per_cycle,1
vsu_splitter,bench_unit_stride_bytes_per_cycle,64
vsu_splitter,cell_area_um2,6458.75
vsu_splitter,core_area_um2,9517.82
vsu_splitter,die_area_um2,9979.2
vsu_splitter,excepted_endpoints,1516
vsu_splitter,exceptions,30
vsu_splitter,hold_slack_ns,0.00802
vsu_splitter,max_delays_ns,6.75
vsu_splitter,period_ns,1.25
vsu_splitter,power_mw,13.3299
vsu_splitter,setup_slack_ns,0.057454
vsu_splitter,synth_cells,35999
vsu_splitter,timed_endpoints,30682
vsu_splitter,wire_length_um,281113
