name,figure,value
fpi_search,bench_dense_cycles,4529
fpi_search,bench_load_gather_cycles,8568
fpi_search,cell_area_um2,5617.19
fpi_search,core_area_um2,15598.9
fpi_search,die_area_um2,16330.5
fpi_search,excepted_endpoints,0
fpi_search,exceptions,4
fpi_search,hold_slack_ns,0.003049
fpi_search,period_ns,0.937
fpi_search,power_mw,68.7159
fpi_search,setup_slack_ns,0.029256
fpi_search,synth_cells,33920
fpi_search,timed_endpoints,25972
fpi_search,wire_length_um,220740
fpi_slice,bench_dense_cycles,4529
fpi_slice,bench_load_gather_cycles,8568
fpi_slice,cell_area_um2,1806.74
fpi_slice,core_area_um2,8902.31
fpi_slice,die_area_um2,9422.38
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,4
fpi_slice,hold_slack_ns,0.009906
fpi_slice,period_ns,0.937
fpi_slice,power_mw,25.7175
fpi_slice,setup_slack_ns,0.012246
fpi_slice,synth_cells,9552
fpi_slice,timed_endpoints,8810
fpi_slice,wire_length_um,125097
fpi_slice_eco,cell_area_um2,1818.8
fpi_slice_eco,core_area_um2,8902.31
fpi_slice_eco,die_area_um2,9422.38
fpi_slice_eco,eco_cells,272
fpi_slice_eco,excepted_endpoints,0
fpi_slice_eco,exceptions,4
fpi_slice_eco,hold_slack_ns,0.009658
fpi_slice_eco,period_ns,0.937
fpi_slice_eco,power_mw,25.6993
fpi_slice_eco,setup_slack_ns,0.032522
fpi_slice_eco,synth_cells,9558
fpi_slice_eco,timed_endpoints,8830
fpi_slice_eco,wire_length_um,127805
fpi_top,bench_dense_cycles,4529
fpi_top,bench_load_gather_cycles,8568
fpi_top,cell_area_um2,6384.83
fpi_top,core_area_um2,73393.4
fpi_top,die_area_um2,74954.2
fpi_top,excepted_endpoints,148
fpi_top,exceptions,10
fpi_top,hold_slack_ns,-0.001297
fpi_top,max_delays_ns,0.937
fpi_top,multicycles,3
fpi_top,period_ns,0.937
fpi_top,power_mw,188.81
fpi_top,setup_slack_ns,-0.033674
fpi_top,synth_cells,29314
fpi_top,timed_endpoints,33462
fpi_top,wire_length_um,476403
fpi_top_eco,bench_dense_cycles,4529
fpi_top_eco,bench_load_gather_cycles,8552
fpi_top_eco,cell_area_um2,6384.83
fpi_top_eco,core_area_um2,73393.4
fpi_top_eco,die_area_um2,74954.2
fpi_top_eco,eco_cells,0
fpi_top_eco,excepted_endpoints,148
fpi_top_eco,exceptions,10
fpi_top_eco,hold_slack_ns,-0.001297
fpi_top_eco,max_delays_ns,0.937
fpi_top_eco,multicycles,3
fpi_top_eco,period_ns,0.937
fpi_top_eco,power_mw,188.43
fpi_top_eco,setup_slack_ns,-0.033674
fpi_top_eco,synth_cells,29314
fpi_top_eco,timed_endpoints,33462
fpi_top_eco,wire_length_um,476403
