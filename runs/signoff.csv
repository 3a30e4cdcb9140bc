name,figure,value
cobar_mob,bench_bist_cycles,392
cobar_mob,bench_conflict_ops_per_cycle,1.067
cobar_mob,bench_ops_per_cycle,4
cobar_mob,cell_area_um2,14729.1
cobar_mob,core_area_um2,29043.5
cobar_mob,die_area_um2,30219.2
cobar_mob,excepted_endpoints,0
cobar_mob,exceptions,6
cobar_mob,hold_slack_ns,0.004938
cobar_mob,period_ns,1.111
cobar_mob,power_mw,94.5183
cobar_mob,setup_slack_ns,-0.025796
cobar_mob,synth_cells,95786
cobar_mob,timed_endpoints,82426
cobar_mob,wire_length_um,972322
