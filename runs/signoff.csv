name,figure,value
matched_filter,bench_cycles,251721
matched_filter,bench_idle_end_ns,105123
matched_filter,bench_idle_start_ns,3387
matched_filter,bench_pass_cycles,1214
matched_filter,bench_search_cycles,36610
matched_filter,bench_search_end_ns,2.09376e+06
matched_filter,bench_search_passes,30
matched_filter,bench_search_start_ns,1.8004e+06
matched_filter,cell_area_um2,359030
matched_filter,core_area_um2,556295
matched_filter,die_area_um2,591262
matched_filter,excepted_endpoints,0
matched_filter,exceptions,2
matched_filter,hold_slack_ns,0.114378
matched_filter,period_ns,8.4771
matched_filter,power_mw,5.79176
matched_filter,setup_slack_ns,1.50414
matched_filter,synth_cells,21484
matched_filter,timed_endpoints,15374
matched_filter,wire_length_um,714970
pilot_scanner,bench_cycles,251721
pilot_scanner,bench_idle_end_ns,105123
pilot_scanner,bench_idle_start_ns,3387
pilot_scanner,bench_pass_cycles,1214
pilot_scanner,bench_search_cycles,36610
pilot_scanner,bench_search_end_ns,2.09376e+06
pilot_scanner,bench_search_passes,30
pilot_scanner,bench_search_start_ns,1.8004e+06
pilot_scanner,cell_area_um2,547956
pilot_scanner,core_area_um2,3.92563e+06
pilot_scanner,die_area_um2,7.20214e+06
pilot_scanner,excepted_endpoints,248
pilot_scanner,exceptions,12
pilot_scanner,hold_slack_ns,0.096134
pilot_scanner,max_delays_ns,8
pilot_scanner,period_ns,8.4771
pilot_scanner,power_mw,45.8759
pilot_scanner,setup_slack_ns,0.598159
pilot_scanner,synth_cells,28850
pilot_scanner,timed_endpoints,28679
pilot_scanner,wire_length_um,1.84632e+06
