name,figure,value
motion_estimator,bench_bist_cycles,5253
motion_estimator,bench_block_cycles,451
motion_estimator,bench_fit_cycles,10765
motion_estimator,cell_area_um2,839804
motion_estimator,core_area_um2,5.11166e+06
motion_estimator,die_area_um2,5.13742e+06
motion_estimator,excepted_endpoints,248
motion_estimator,exceptions,18
motion_estimator,hold_slack_ns,0.090103
motion_estimator,max_delays_ns,8.333
motion_estimator,period_ns,8.333
motion_estimator,power_mw,59.5359
motion_estimator,setup_slack_ns,0.850956
motion_estimator,synth_cells,36351
motion_estimator,timed_endpoints,59352
motion_estimator,wire_length_um,4.87785e+06
