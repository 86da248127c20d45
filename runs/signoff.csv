name,figure,value
motion_estimator,bench_bist_cycles,5253
motion_estimator,bench_block_cycles,451
motion_estimator,bench_fit_cycles,10765
motion_estimator,cell_area_um2,847617
motion_estimator,core_area_um2,5.11166e+06
motion_estimator,die_area_um2,5.13742e+06
motion_estimator,excepted_endpoints,256
motion_estimator,exceptions,18
motion_estimator,hold_slack_ns,0.084391
motion_estimator,max_delays_ns,8.333
motion_estimator,period_ns,8.333
motion_estimator,power_mw,108.665
motion_estimator,setup_slack_ns,0.436708
motion_estimator,synth_cells,37127
motion_estimator,timed_endpoints,58092
motion_estimator,wire_length_um,4.8257e+06
motion_estimator_rev12,bench_bist_cycles,5253
motion_estimator_rev12,bench_block_cycles,451
motion_estimator_rev12,bench_fit_cycles,10765
motion_estimator_rev12,cell_area_um2,847617
motion_estimator_rev12,core_area_um2,5.11166e+06
motion_estimator_rev12,die_area_um2,5.13742e+06
motion_estimator_rev12,excepted_endpoints,256
motion_estimator_rev12,exceptions,18
motion_estimator_rev12,hold_slack_ns,0.084391
motion_estimator_rev12,max_delays_ns,8.333
motion_estimator_rev12,period_ns,8.333
motion_estimator_rev12,power_mw,108.692
motion_estimator_rev12,setup_slack_ns,0.529308
motion_estimator_rev12,synth_cells,37154
motion_estimator_rev12,timed_endpoints,58124
motion_estimator_rev12,wire_length_um,4.82971e+06
