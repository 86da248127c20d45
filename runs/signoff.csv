name,figure,value
motion_estimator,bench_bist_cycles,5253
motion_estimator,bench_block_cycles,451
motion_estimator,bench_fit_cycles,10765
motion_estimator,cell_area_um2,825666
motion_estimator,core_area_um2,5.11319e+06
motion_estimator,die_area_um2,5.13742e+06
motion_estimator,excepted_endpoints,248
motion_estimator,exceptions,18
motion_estimator,hold_slack_ns,0.085383
motion_estimator,max_delays_ns,8.333
motion_estimator,period_ns,8.333
motion_estimator,power_mw,107.981
motion_estimator,setup_slack_ns,0.260544
motion_estimator,synth_cells,36956
motion_estimator,timed_endpoints,58088
motion_estimator,wire_length_um,4.84642e+06
