name,figure,value
rimu_ant,bench_samples_per_kcycle,500
rimu_ant,cell_area_um2,4733.29
rimu_ant,core_area_um2,8182.53
rimu_ant,die_area_um2,8601.62
rimu_ant,excepted_endpoints,268
rimu_ant,exceptions,14
rimu_ant,hold_slack_ns,0.004166
rimu_ant,max_delays_ns,1.51725
rimu_ant,period_ns,1.01725
rimu_ant,power_mw,12.7949
rimu_ant,setup_slack_ns,0.120611
rimu_ant,synth_cells,27900
rimu_ant,timed_endpoints,22628
rimu_ant,wire_length_um,243881
rimu_axc,bench_cycles,16202
rimu_axc,bench_words_per_kcycle,983
rimu_axc,cell_area_um2,8450.1
rimu_axc,core_area_um2,128580
rimu_axc,die_area_um2,133136
rimu_axc,excepted_endpoints,392
rimu_axc,exceptions,14
rimu_axc,hold_slack_ns,-0.011398
rimu_axc,max_delays_ns,1.01725
rimu_axc,period_ns,1.01725
rimu_axc,power_mw,169.512
rimu_axc,setup_slack_ns,0.006999
rimu_axc,synth_cells,36362
rimu_axc,timed_endpoints,47258
rimu_axc,wire_length_um,1.07201e+06
