name,figure,value
cal_tracker,bench_latency_cycles,828
cal_tracker,bench_outlier_error_ratio,0.5037
cal_tracker,bench_visit_cycles,887
cal_tracker,cell_area_um2,9824.91
cal_tracker,core_area_um2,25927.7
cal_tracker,die_area_um2,27421.7
cal_tracker,excepted_endpoints,5752
cal_tracker,exceptions,22
cal_tracker,hold_slack_ns,0.01377
cal_tracker,max_delays_ns,11.1765
cal_tracker,period_ns,1.17647
cal_tracker,power_mw,37.1933
cal_tracker,setup_slack_ns,0.193848
cal_tracker,synth_cells,55822
cal_tracker,timed_endpoints,40581
cal_tracker,wire_length_um,542715
cal_tracker_1ghz,bench_latency_cycles,831
cal_tracker_1ghz,bench_outlier_error_ratio,0.5037
cal_tracker_1ghz,bench_visit_cycles,1043
cal_tracker_1ghz,cell_area_um2,9824.91
cal_tracker_1ghz,core_area_um2,25927.7
cal_tracker_1ghz,die_area_um2,27421.7
cal_tracker_1ghz,excepted_endpoints,5752
cal_tracker_1ghz,exceptions,22
cal_tracker_1ghz,hold_slack_ns,0.01377
cal_tracker_1ghz,max_delays_ns,11
cal_tracker_1ghz,period_ns,1
cal_tracker_1ghz,power_mw,37.6324
cal_tracker_1ghz,setup_slack_ns,0.017378
cal_tracker_1ghz,synth_cells,55822
cal_tracker_1ghz,timed_endpoints,40581
cal_tracker_1ghz,wire_length_um,542715
cal_tracker_eco,bench_latency_cycles,828
cal_tracker_eco,bench_outlier_error_ratio,0.5037
cal_tracker_eco,bench_visit_cycles,887
cal_tracker_eco,cell_area_um2,9885.21
cal_tracker_eco,core_area_um2,25927.7
cal_tracker_eco,die_area_um2,27421.7
cal_tracker_eco,excepted_endpoints,5752
cal_tracker_eco,exceptions,22
cal_tracker_eco,hold_slack_ns,0.009935
cal_tracker_eco,max_delays_ns,11.176
cal_tracker_eco,period_ns,1.17647
cal_tracker_eco,power_mw,37.0669
cal_tracker_eco,setup_slack_ns,0.03263
cal_tracker_eco,synth_cells,57722
cal_tracker_eco,timed_endpoints,40557
cal_tracker_eco,wire_length_um,610983
