run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
lanes8,vsu_slice,3_6_place_repair_timing,-8.4,-84,,,,,28807,69336ea
lanes8,vsu_splitter,3_6_place_repair_timing,64.9,0,,,,,54692,
lanes4-dont-use-ignored,vsu_slice,3_6_place_repair_timing,-17.9,-777.1,26.6,,,3713.9,25304,b67ad62
lanes4-dont-use-ignored,vsu_splitter,3_6_place_repair_timing,61.3,0.0,27.1,,,5763.0,40544,b67ad62
lanes4,vsu_slice,3_6_place_repair_timing,-26.3,-1527.8,26.9,,,3852.5,26231,f7f1992
lanes4,vsu_splitter,3_6_place_repair_timing,55.6,0.0,26.8,,,5870.0,40689,f7f1992
top-first,vsu,3_6_place_repair_timing,-200.1,-971.0,10.5,46,,3136.3,23679,f7f1992
grant-select,vsu_slice,3_6_place_repair_timing,0.7,0.0,18.2,,,3878.9,26543,3268596
grant-select,vsu_splitter,3_6_place_repair_timing,59.4,0.0,27.8,,,5861.6,40673,3268596
grant-select,vsu,3_6_place_repair_timing,-95.4,-521.6,9.6,50,,3141.0,23960,3268596
top-synthesis-sdc,vsu,3_6_place_repair_timing,175.6,0.0,9.3,8,,2990.9,20548,3268596
route-first,vsu_slice,3_6_place_repair_timing,-5.5,-66.0,25.8,,,,26528,e36b524
route-first,vsu_slice,4_cts,-42.3,-1855.0,-17.3,,,4400.9,31859,e36b524
route-first,vsu_slice,5_1_grt,-56.8,-2152.2,-9.6,530,,4472.0,32596,e36b524
route-first,vsu_slice,5_route,-58.7,-1852.1,-10.6,,13,4472.0,32596,e36b524
route-splitter,vsu_splitter,3_6_place_repair_timing,57.9,0.0,26.5,,,,40508,1732648
route-splitter,vsu_splitter,4_cts,55.6,0.0,5.1,,,6178.5,43802,1732648
route-splitter,vsu_splitter,5_1_grt,37.7,0.0,4.5,0,,6221.4,44206,1732648
route-splitter,vsu_splitter,5_route,57.6,0.0,3.1,,0,6221.4,44206,1732648
slice-budgets,vsu_slice,3_6_place_repair_timing,53.2,0.0,29.1,,,,24886,541e4ae
slice-budgets,vsu_slice,4_cts,17.6,0.0,5.0,,,4153.0,29044,541e4ae
slice-budgets,vsu_slice,5_1_grt,,,,1357,,,,541e4ae
slice-floorplan,vsu_slice,4_cts,8.3,0.0,5.4,,,4072.8,28212,9bd3829
slice-floorplan,vsu_slice,5_1_grt,9.0,0.0,5.2,3,,4120.3,28775,9bd3829
slice-floorplan,vsu_slice,5_route,12.7,0.0,5.6,,0,4120.3,28775,9bd3829
reset-gate,vsu_slice,3_6_place_repair_timing,69.2,0.0,29.2,,,,24879,7e2be91
reset-gate,vsu_slice,5_route,29.7,0.0,5.5,,0,4126.1,28696,7e2be91
reset-gate,vsu_splitter,5_1_grt,6.5,0.0,4.9,50,,6246.7,44679,7e2be91
reset-gate,vsu_splitter,5_route,24.3,0.0,-5.8,,0,6246.7,44679,7e2be91
splitter-hold-margin,vsu_splitter,5_1_grt,1.9,0.0,14.9,22,,6495.3,47714,26d59df
splitter-hold-margin,vsu_splitter,5_route,16.5,0.0,6.7,,0,6495.3,47714,26d59df
fault-tag,vsu_splitter,5_route,34.9,0.0,11.1,,0,6441.2,47289,8da01ea
fault-tag,vsu_slice,5_route,14.5,0.0,4.6,,0,4173.0,29346,68e5a76
route-top,vsu,3_6_place_repair_timing,39.2,0.0,24.3,1,,2590.2,19895,0596eb5
route-top,vsu,4_cts,142.1,0.0,6.6,,,2634.3,19901,0596eb5
route-top,vsu,5_1_grt,131.2,0.0,-27.3,2,,2649.5,20016,0596eb5
route-top,vsu,5_route,164.8,0.0,4.7,,0,2649.5,20016,0596eb5
route-top,vsu,signoff,152.5,0.0,4.1,,,2649.5,20016,0596eb5
port-buffers,vsu_slice,5_route,34.6,0.0,4.7,,0,4168.2,29349,8994322
port-buffers,vsu_splitter,5_route,54.6,0.0,12.1,,0,6451.8,47302,8994322
file-straps-full,vsu_slice,5_route,,,,21,1,,,bedd603
file-straps-trimmed,vsu_slice,6_final,17.0,0.0,5.5,4,0,4124.7,28496,59fdb38
splitter-virtual-repairs,vsu_splitter,6_final,40.1,0.0,6.8,,0,6458.8,46862,7397d08
top-grid-bundles-20,vsu,6_final,108.2,0.0,4.3,,0,2752.5,20969,0fce1bd
signoff-02e44d6,vsu_slice,signoff,24.5,0.0,5.2,,0,4124.7,28496,02e44d6
signoff-02e44d6,vsu_splitter,signoff,57.5,0.0,8.0,,0,6458.8,46862,02e44d6
signoff-02e44d6,vsu,signoff,112.2,0.0,5.3,,0,,20969,02e44d6
slice-pairs-5.4,vsu_slice,6_final,25.5,0.0,5.2,,0,4142.9,28709,3c2d4cb
slice-pairs-5.4,vsu,6_final,116.4,0.0,4.1,,0,2739.1,20683,3c2d4cb
signoff-3c2d4cb,vsu_slice,signoff,26.2,0.0,4.6,,0,4142.9,28709,3c2d4cb
signoff-3c2d4cb,vsu_splitter,signoff,57.5,0.0,8.0,,0,6458.8,46862,3c2d4cb
signoff-3c2d4cb,vsu,signoff,120.2,0.0,4.2,,0,2739.1,20683,3c2d4cb
release-6ee42a6,vsu_slice,signoff,26.2,0.0,4.6,,0,4142.9,28709,6ee42a6
release-6ee42a6,vsu_splitter,signoff,57.5,0.0,8.0,,0,6458.8,46862,6ee42a6
release-6ee42a6,vsu,signoff,120.2,0.0,4.2,,0,2739.1,20683,6ee42a6
signoff-release-fc1c159,vsu_slice,signoff,26.9,0.0,4.4,,0,4297.1,29751,fc1c159
signoff-release-fc1c159,vsu_splitter,signoff,41.6,0.0,9.2,,0,6449.3,46733,fc1c159
signoff-release-fc1c159,vsu,signoff,115.2,0.0,1.1,,0,2913.3,22034,fc1c159
spares,vsu_slice,5_route,25.7,0.0,1.4,,0,4348.1,30183,c54137c
spares,vsu_splitter,5_route,30.1,0.0,10.8,,0,6525.9,47542,554efd0
spares,vsu,5_route,85.2,0.0,0.2,,0,2915.1,21945,c54137c
slice-hold-10,vsu_slice,5_1_grt,9.0,0.0,9.9,16,,4439.0,31262,c54137c
slice-hold-10,vsu_slice,5_route,,,,,1,,,c54137c
top-hold-10,vsu,5_route,96.1,0.0,2.6,,0,2922.1,22008,84d2f23
signoff-release-a7e0e76,vsu_slice,signoff,27.6,0.0,5.6,,0,4348.1,30183,a7e0e76
signoff-release-a7e0e76,vsu_splitter,signoff,37.2,0.0,10.0,,0,6525.9,47542,a7e0e76
signoff-release-a7e0e76,vsu,signoff,95.5,0.0,4.3,,0,2922.1,22008,a7e0e76
eco-1.2.1-daba438,vsu_slice,signoff,27.6,0.0,5.6,,0,4348.1,30183,daba438
eco-1.2.1-daba438,vsu_splitter,signoff,37.0,0.0,10.2,,0,6525.9,47542,daba438
eco-1.2.1-daba438,vsu,signoff,95.2,0.0,4.3,,0,2922.1,22008,daba438
grade-grt-cdb8ed7,vsu_slice,5_1_grt,7.2,0.0,11.1,16,,4330.7,30108,cdb8ed7
grade-grt-cdb8ed7,vsu_splitter,5_1_grt,-7.1,-11.7,15.0,154,,6614.8,48339,cdb8ed7
grade-grt-cdb8ed7,vsu,5_1_grt,44.2,0.0,-16.4,825,,3098.7,23473,cdb8ed7
grade-route-cdb8ed7,vsu_slice,6_final,9.6,0.0,3.8,,0,4330.7,30108,cdb8ed7
grade-route-cdb8ed7,vsu_splitter,6_final,16.6,0.0,11.6,,0,6614.8,48339,cdb8ed7
grade-route-cdb8ed7,vsu,6_final,67.7,0.0,7.5,,0,2988.5,22436,cdb8ed7
grade-build-ee505ae,vsu_slice,6_final,9.8,0.0,2.9,,0,4408.1,30815,ee505ae
grade-build-ee505ae,vsu_splitter,6_final,14.0,0.0,9.0,,0,6622.2,48032,ee505ae
grade-build-ee505ae,vsu,6_final,90.6,0.0,-9.0,,0,3107.3,23467,ee505ae
grade-build-hold25,vsu,6_final,90.0,0.0,4.2,,0,3384.8,26918,
grade-signoff-ee505ae,vsu_slice_900,signoff,10.8,0.0,2.9,,0,4408.1,30815,ee505ae
grade-signoff-ee505ae,vsu_slice,signoff,7.4,0.0,2.9,,0,4408.1,30815,ee505ae
grade-top-eco,vsu,6_final,90.6,0.0,5.2,,0,3115.5,23568,3520a6e
grade-top-tree,vsu,6_final,78.0,0.0,6.0,,0,3060.0,22892,289ceb5
grade-top-m8-10,vsu,6_final,53.7,0.0,7.8,,0,3047.0,22802,de71f47
grade-signoff-ee505ae,vsu_splitter_900,signoff,25.1,0.0,9.8,,0,6622.2,48032,ee505ae
grade-signoff-m8-10,vsu_900,signoff,66.6,0.0,6.4,,0,3047.0,22802,de71f47
grade-edge-buffers,vsu_splitter,5_route,2.5,0.0,9.0,,0,6621.3,48477,5306897
grade-edge-buffers,vsu,6_final,62.2,0.0,5.2,,0,3073.4,23080,5306897
grade-gates-20,vsu,6_final,58.8,0.0,7.8,,0,3113.9,23247,6be9f52
clean-59f50b5,vsu_slice,signoff,7.4,0.0,2.9,,0,4408.1,30815,59f50b5
clean-59f50b5,vsu_splitter,signoff,33.4,0.0,9.5,,0,6621.3,48477,59f50b5
clean-59f50b5,vsu,signoff,207.5,0.0,4.2,,0,3113.9,23247,59f50b5
clean-59f50b5,vsu_slice_900,signoff,10.8,0.0,2.9,,0,4408.1,30815,59f50b5
clean-59f50b5,vsu_splitter_900,signoff,23.5,0.0,9.5,,0,6621.3,48477,59f50b5
clean-59f50b5,vsu_900,signoff,68.5,0.0,4.2,,0,3113.9,23247,59f50b5
clone-2cb4ea2,vsu_slice,signoff,4.0,0.0,4.7,,0,4338.3,30126,2cb4ea2
clone-2cb4ea2,vsu_splitter,signoff,34.2,0.0,11.2,,0,6561.1,47923,2cb4ea2
clone-2cb4ea2,vsu,signoff,240.3,0.0,6.0,,0,3053.0,22597,2cb4ea2
clone-2cb4ea2,vsu_slice_900,signoff,10.8,0.0,4.7,,0,4338.3,30126,2cb4ea2
clone-2cb4ea2,vsu_splitter_900,signoff,22.3,0.0,11.2,,0,6561.1,47923,2cb4ea2
clone-2cb4ea2,vsu_900,signoff,101.3,0.0,6.0,,0,3053.0,22597,2cb4ea2
