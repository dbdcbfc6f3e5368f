name,figure,value
rimu_ant,bench_samples_per_kcycle,500
rimu_ant,cell_area_um2,4702.91
rimu_ant,core_area_um2,7315.66
rimu_ant,die_area_um2,7712.24
rimu_ant,excepted_endpoints,264
rimu_ant,exceptions,14
rimu_ant,hold_slack_ns,0.001254
rimu_ant,max_delays_ns,1.51725
rimu_ant,period_ns,1.01725
rimu_ant,power_mw,12.6228
rimu_ant,setup_slack_ns,0.108619
rimu_ant,synth_cells,27726
rimu_ant,timed_endpoints,22604
rimu_ant,wire_length_um,222030
