name,figure,value
cobar_mob,bench_bist_cycles,392
cobar_mob,bench_conflict_ops_per_cycle,1.067
cobar_mob,bench_ops_per_cycle,4
cobar_mob,cell_area_um2,14740.3
cobar_mob,core_area_um2,29746.1
cobar_mob,die_area_um2,30935.8
cobar_mob,excepted_endpoints,0
cobar_mob,exceptions,6
cobar_mob,hold_slack_ns,0.003106
cobar_mob,period_ns,1.111
cobar_mob,power_mw,99.7138
cobar_mob,setup_slack_ns,-0.008907
cobar_mob,synth_cells,98897
cobar_mob,timed_endpoints,87274
cobar_mob,wire_length_um,1.01209e+06
