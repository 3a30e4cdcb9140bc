name,figure,value
cobar_mob,bench_bist_cycles,392
cobar_mob,bench_conflict_ops_per_cycle,1.067
cobar_mob,bench_ops_per_cycle,4
cobar_mob,bench_ops_per_cycle_stores_0,4
cobar_mob,bench_ops_per_cycle_stores_100,4
cobar_mob,bench_ops_per_cycle_stores_25,4
cobar_mob,bench_ops_per_cycle_stores_50,4
cobar_mob,bench_shaped_end_ns,3581
cobar_mob,bench_shaped_ops_per_cycle,4
cobar_mob,bench_shaped_start_ns,359
cobar_mob,cell_area_um2,14850.6
cobar_mob,core_area_um2,29746.1
cobar_mob,die_area_um2,30935.8
cobar_mob,excepted_endpoints,0
cobar_mob,exceptions,6
cobar_mob,hold_slack_ns,0.003355
cobar_mob,period_ns,1.111
cobar_mob,power_mw,102.692
cobar_mob,setup_slack_ns,0.000296
cobar_mob,synth_cells,99735
cobar_mob,timed_endpoints,88444
cobar_mob,wire_length_um,989325
