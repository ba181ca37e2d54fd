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
