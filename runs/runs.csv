run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
01_synth_d32,2026-12-24,42efb11+,synthesis,,,,,,18762,,141738
01_synth_d28,2026-12-24,42efb11+,synthesis,,,,,,17341,,130083
01_synth_d24,2026-12-24,42efb11+,synthesis,,,,,,15689,,116161
01_synth_d20,2026-12-24,42efb11+,synthesis,,,,,,14124,,102881
01_synth_d32_abc_area,2026-12-24,42efb11+,synthesis,,,,,,18649,,147014
02_place_d20,2026-12-24,42efb11+,detailed placement,-923.8,-2969471,-15.9,0,,16549,56.5,120861
03_clock_gating_d20_synth,2026-12-25,42efb11+,synthesis,,,,,,12859,,89814
03_clock_gating_d20,2026-12-25,42efb11+,detailed placement,-849.8,-1878204,-13.0,,,15328,57.0,108729
01_synth_gated_d32,2026-12-25,42efb11+,synthesis,,,,,,17002,,122734
01_synth_gated_d28,2026-12-25,42efb11+,synthesis,,,,,,15581,,111825
01_synth_gated_d24,2026-12-25,42efb11+,synthesis,,,,,,14163,,100208
01_synth_gated_d20,2026-12-25,42efb11+,synthesis,,,,,,12783,,89289
04_cache_pins_d20,2026-12-25,42efb11+,detailed placement,-981.9,-3221261,-11.2,0,,15227,56.9,108061
05_flow_ci_d32,2026-12-25,42efb11+,global placement,-1181.6,,,,,20620,57.6,145234
10_place_pipelined_d24,2026-12-25,b6c5bd3+,detailed placement,-179.0,-29348,-11.0,,,15714,53,98017
11_place_landed_d24,2026-12-25,bf98bf2,detailed placement,-129.0,-40569,-11.1,,,15746,54,95786
06_scan_stitch_d20,2026-12-25,028b5ca+,detailed placement,-989.2,-3275210,-11.4,,,15229,56.9,108081
07_clock_tree_d20,2026-12-25,028b5ca+,clock tree,,,,,,,,124215
08_route_debug_d20,2026-12-25,028b5ca+,global route,-1222.5,-5697190,16.8,0,,16875,63.1,127593
08_route_debug_d20_drt,2026-12-25,028b5ca+,detailed route (stopped in pass 2),,,,,45245,,,
09_backend_landed_d24_place,2026-12-25,028b5ca+,detailed placement,-131.0,-43008,-11.5,,,13647,54.2,106318
09_backend_landed_d24_grt,2026-12-25,028b5ca+,global route,-25.8,-231,12.4,0,,14882,58.5,119774
13_clock_tree_d24,2026-12-25,cb27e3d+,clock tree,-12.8,-400,-37.1,,,,,
14_place_pipelining_patch,2026-12-25,e5856d9+patch,detailed placement,-75.5,-17118,-11.0,,,13635,53.3,105345
12_signoff_pass_grt,2026-12-25,68e0794,global route,-25.8,-231,12.4,0,,14882,58.5,119774
12_signoff_pass_final,2026-12-25,68e0794,GDS and sign-off (SS extracted),-25.8,-678,4.9,0,0,14729,58.5,114505
16_place_rtl_revision_first,2026-12-25,5b9d975+rtl,detailed placement,-69.7,-2421,,,,,,
16_place_rtl_revision,2026-12-25,378e826,detailed placement,-45.6,-8000,-10.9,,,13743,53.3,106056
15_eco_routed_d24,2026-12-25,5b9d975+eco,ECO repair (estimates; detailed route failed),-2.8,-3,8.0,0,,,,
17_place,2026-12-26,d7d199d,detailed placement,-60.4,-1675,-11.0,,,15843,53,98897
17_cts,2026-12-26,d7d199d,clock tree and repair (estimate),0.1,0,12.0,,,16300,55,
17_grt,2026-12-26,d7d199d,global route and repair,-13.3,-23,-18.8,0,,16781,56,
17_route,2026-12-26,d7d199d,detailed route,,,,0,0,,,
18_place,2026-12-26,02070bb,detailed placement,-54.5,-555,-3.0,,,15838,53,98897
18_cts,2026-12-26,02070bb,clock tree and repair (estimate),0.3,0,12.0,,,16340,55,
18_grt,2026-12-26,02070bb,global route and repair,-33.4,-219,11.3,0,,16744,56,
18_route,2026-12-26,02070bb,detailed route,,,,0,0,,,
18_eco,2026-12-26,02070bb,ECO on the extracted routed database (before: -42.9 / -818 / 3.7),15.0,0,15.0,,0,,,
18_final,2026-12-26,02070bb,finishing stage (extracted),0.6,0,12.7,,0,16803,56,
18_signoff,2026-12-26,02070bb,signoff run (SS setup / FF hold),0.6,0,-2.9,,0,,,98897
18_trial_tree_ns,2026-12-26,02070bb+trial,tree variant on run 17's placement (not adopted),,,,,,,,
18_trial_balance,2026-12-26,02070bb+trial,tap balance on the global routes (not adopted),,,,,,,,
19_grt,2026-12-26,5625628,global route and repair (equal to run 18 up to here),-33.4,-219,,0,,,,
19_eco,2026-12-26,5625628,ECO on the extracted routed database (before: -42.9 / -824 / -1.9),15.0,0,15.0,,0,,,
19_final,2026-12-26,5625628,finishing stage (extracted),-11.2,-29,13.6,,0,,,
19_signoff,2026-12-26,5625628,signoff run (SS setup / FF hold),-4.8,-9,4.9,,4,,,98897
20_trial_a,2026-12-26,5625628+trial,tree variant A (wide upper tree) at global route (not adopted),-32.8,-68,,0,,,,
20_trial_b,2026-12-26,5625628+trial,tree variant B (wide upper tree and region nodes of six taps) at global route (not adopted),-16.8,-58,,0,,,,
20_trial_c,2026-12-26,5625628+trial,tree variant C (B without repeaters) at global route (not adopted),-52.2,-737,,0,,,,
20_trial_e,2026-12-26,5625628+trial,tree variant E (B with gates of eight flops) at global route (not adopted),-71.3,-1650,,0,,,,
21_eco_incremental,2026-12-26,d98b756+trial,ECO routing only changed nets and their neighbours on run 19's database (stopped in pass 1 at 12723 violations; not adopted),15.0,0,15.0,,46265,,,
21_tree_b,2026-12-26,442778a,tree of the committed scripts at global route on run 18's placement (equals run 20 B),-16.8,-58,,0,,,,
22_grt,2026-12-26,442778a,global route and repair (tree of run 20's variant B),-16.8,-58,10.3,0,,,,
22_eco,2026-12-26,442778a,ECO on the extracted routed database with a 30 ps setup margin (before: -24.8 / -461 / -2.0),23.9,0,15.0,,0,,,
22_final,2026-12-26,442778a,finishing stage (extracted),-5.2,-5,11.1,,0,,,
22_signoff,2026-12-26,442778a,signoff run (SS setup / FF hold),-5.2,-5,4.7,,0,,,98897
25_split_22,2026-12-26,6274202,tree stage and global route as committed on run 22's placement (gate copies within 25 um),-16.8,-58,10.3,0,,,,
25_split_a,2026-12-26,6274202+,tree stage and global route with gate copies within 15 um (insertion 378.1 ps skew 59.5 ps),-24.9,-353,11.7,0,,,,
25_split_b,2026-12-26,6274202+,tree stage and global route with gate copies within 15 um and 8 sinks a tap (insertion 403.5 ps skew 91.1 ps),-4.3,-23,5.1,0,,,,
25_split_c,2026-12-26,6274202+,tree stage and global route with gate copies within 15 um and 4 taps a last node (insertion 395.1 ps skew 87.1 ps),-18.6,-45,11.8,0,,,,
25_split_d,2026-12-27,6274202+,tree stage and global route with gate copies within 15 um and each last node amid its taps (insertion 388.6 ps skew 84.0 ps),-19.6,-149,4.1,0,,,,
24_grt,2026-12-26,6274202,global route and repair (repeats run 22),-16.8,-58,10.3,0,,,,
24_eco,2026-12-27,6274202,ECO (report equal to run 22's),23.9,0,15.0,,0,,,
24_signoff,2026-12-27,6274202,signoff run (SS setup / FF hold; figures equal to run 22's),-5.2,-5,4.7,,0,,,98897
26_tree_a,2026-12-27,816c955+,tree stage and global route with gate copies within 15 um (insertion 378.1 ps skew 59.5 ps; repeats run 25 A),-24.9,-353,11.7,0,,,,
26_tree_b,2026-12-27,816c955+,tree stage and global route with A and the wide rules built and a two-stage trunk (insertion 299.5 ps skew 51.1 ps),-4.2,-16,12.1,0,,,,
26_tree_c,2026-12-27,816c955+,tree stage and global route with B and no repeaters below the quarter nodes (insertion 295.4 ps skew 49.5 ps),-1.2,-1,12.0,0,,,,
26_tree_d,2026-12-27,816c955+,tree stage and global route with B but gate copies within 25 um (insertion 306.1 ps skew 58.6 ps),-55.5,-376,12.0,0,,,,
26_tree_e,2026-12-27,816c955+,tree stage and global route with C and no root repeaters (insertion 278.1 ps skew 49.4 ps),-9.9,-25,11.9,0,,,,
26_tree_f,2026-12-27,816c955+,tree stage and global route with C and axi_clk balanced 55 ps early (insertion 316.7 ps skew 48.3 ps; committed),-2.3,-4,12.0,0,,,,
27_place,2026-12-27,816c955+,placement with wire RC fitted to run 24's extraction,-52.6,-597,-3.0,,,,,
27_grt,2026-12-27,816c955+,global route with a 10 ps setup margin and a second repair (insertion 391.4 ps skew 80.5 ps),10.0,0,11.4,0,,,,
27_route,2026-12-27,816c955+,detailed route extracted at the ECO's first round (8 failing endpoints),-23.8,-62,0.3,,0,,,
27_eco_r1,2026-12-27,816c955+,ECO first-round repairs (49 cells; routing of the changed nets stopped at DRT-1231),5.1,0,3.1,,,,,
27_tree_f_grt,2026-12-27,816c955+,tree of run 26 F with the changes above on run 27's placement (insertion 314.9 ps skew 70.4 ps),10.1,0,11.9,0,,,,
28_eco_route,2026-12-27,28eb306,ECO routing of 2177 nets on run 27 first-round repairs with the patched nets taken up (44.3 min; 277 of 106359 kept nets changed),,,,,0,,,
30_tree_grt,2026-12-27,4c0ed2c+,taps split at macros between their sinks: global route stopped with congestion after the stock slew repair (GRT-0116 24 gcells),,,,,,,,
30_tree_b_grt,2026-12-27,4c0ed2c+,sinks moved to the neighbouring region away from a macro (insertion 316.1 ps skew 72.7 ps; 3 tree pins over 60 ps up to 84.2 ps),,,,0,,,,
29_grt,2026-12-27,b2bfdd6,global route of the release run (insertion 314.9 ps skew 70.4 ps; 3 tree pins over 60 ps),10.1,0,11.9,0,,,,
29_route,2026-12-27,b2bfdd6,detailed route extracted at the ECO first round (47 passes),-21.5,-74,-15.2,,0,,,
29_eco_r1,2026-12-27,b2bfdd6,ECO first-round repairs (113 cells; routing stopped in its third call),5.5,0,3.0,,,,,
31_eco_route,2026-12-27,d0b1adf,run 29 ECO first-round database routed in one call of 64 passes (41.7 min; clean) then extracted,-314.6,-1820,-15.9,,0,,,
32_tree_a,2026-12-27,e5da5df+,tree stage and global route without repair: spaced minimum-width rules (insertion 357.3 ps skew 75.2 ps; 59 clock pins over 60 ps),,,,0,,,,
32_tree_b,2026-12-27,e5da5df+,A with a repeater on every branch over 40 um (insertion 363.3 ps skew 72.0 ps; 3 clock pins over 60 ps),,,,0,,,,
32_tree_c,2026-12-27,e5da5df+,B with the root driving four quadrants (insertion 341.9 ps skew 63.4 ps; 3 clock pins over 60 ps),,,,0,,,,
32_tree_d,2026-12-27,e5da5df+,C with taps split at macros (insertion 339.3 ps skew 60.7 ps; no clock pin over 60 ps),,,,0,,,,
32_tree_f,2026-12-27,aff960f+,D with four taps a last node and axi_clk without lead (insertion 337.8 ps skew 58.6 ps; no clock pin over 60 ps),,,,0,,,,
32_eco_t2,2026-12-27,e5da5df+,ECO on run 29 routed database planning 241 nets and routing the rest on the flow guides then extracted,-41.1,-118,-0.3,,0,,,
32_eco_t4,2026-12-27,e5da5df+,ECO as t2 planning only nets with a new pin or a new or moved cell (203) then extracted,-30.0,-94,-1.5,,0,,,
33_grt,2026-12-27,aff960f,global route of a clean-checkout make signoff on 14 threads (insertion 340.4 ps skew 62.2 ps; 3 tap inputs over 60 ps; stopped in detailed route),9.1,0,12.0,0,,,,
34_grt,2026-12-27,43fb3df,global route of make signoff on run 33 placement (insertion 337.0 ps skew 57.1 ps; no tree pin over 60 ps),10.1,0,6.7,0,,,,
34_route,2026-12-27,43fb3df,detailed route (7 passes 48 min) extracted at the ECO first round,-12.9,-42,5.4,,0,,,
34_eco_r1,2026-12-27,43fb3df,ECO first-round repairs (43 cells; 1765 nets rerouted; 60 planned) routed and extracted (11 data pins over 320 ps; second round stopped at EST-0104),3.4,0,5.5,,0,,,
35_eco_r2,2026-12-27,9510d65,ECO second round on run 35 first-round database in a session (4 drivers sized; 218 nets rerouted; 3 planned),7.7,0,5.5,,,,,
35_eco_route_r2,2026-12-27,9510d65,ECO second round routed on 14 threads (20 min) and extracted (5 pins over 320 ps on net16594),7.7,0,5.5,,0,,,
36_trial,2026-12-28,9cef590,ECO of 9cef590 on run 34 routed database in a session: round 1 (45 cells; 1841 nets) and round 2 (2 cells; 154 nets) routed and extracted,7.5,0,5.5,,0,,,
36_route,2026-12-28,9cef590,detailed route of a clean-checkout make signoff on 14 threads (byte for byte run 34) extracted at the ECO first round,-12.9,-42,5.4,,0,,,
36_signoff,2026-12-28,9cef590,sign-off of the clean-checkout make signoff (SIGNOFF FAIL: hold at FF on 4 register-file inputs; views; 2 stale rows),7.5,0,-1.1,,0,14737.8,57.1,107238
37_eco_r1,2026-12-28,bac9c0f,ECO first round with the register-file hold uncertainty restored (67 cells; 2209 nets) routed and extracted,-3.4,-3,3.1,,0,,,
37_signoff,2026-12-28,bac9c0f,sign-off of make signoff on run 36 databases through routing after the second ECO round (4 cells; 225 nets) (SIGNOFF FAIL: views; stale TT row; setup open),-8.9,-9,3.1,,0,14740.3,57.1,107263
38_synth,2026-12-28,62dffcd,synthesis of a clean-checkout make signoff on 12 threads,,,,,,,,98745
38_place,2026-12-28,62dffcd,placement with placement parasitics (dc*_ready and sq_flush_bundle paths of 13 to 19 levels),-212.3,-22212,-2.8,,,,,
38_cts,2026-12-28,62dffcd,repair after the clock tree stopped at iteration 1140 and the run ended,-203.9,-44052,,,,,,
39_synth,2026-12-28,bc17349,synthesis of a clean-checkout make signoff on 12 threads,,,,,,,,101512
39_place,2026-12-28,bc17349,placement with placement parasitics (sq_flush_bundle and dc*_ready paths),-150.5,-19232,-3.1,,,,,
39_cts,2026-12-28,bc17349,repair after the clock tree stopped at iteration 880 and the run ended,-87.8,-38123,,,,,,
40_synth,2026-12-28,85a19e0,synthesis of a clean-checkout make signoff on 12 threads,,,,,,,,106882
40_place,2026-12-28,85a19e0,placement with placement parasitics (sq_flush_bundle paths),-149.8,-7580,-3.0,,,,,
40_cts,2026-12-28,85a19e0,repair after the clock tree,-3.6,,,,,,,
40_grt,2026-12-28,85a19e0,repair on the global routes; the incremental route after it stopped with GRT-0116 (one track over in one cell),-30.8,-36981,-10.8,1,,,,
41_grt,2026-12-28,8bec9c5,make signoff on run 40 databases through the clock tree: repair on the global routes with M4 at 0.30; stopped in detailed route,-47.8,-37017,12.0,0,,,,
42_synth,2026-12-29,1c6035e,synthesis of a clean-checkout make signoff on 12 threads,,,,,,14373,52.49,100110
42_place,2026-12-29,1c6035e,placement with placement parasitics (sq_flush_bundle paths); stopped,-141.6,-10587,,,,,,
43_synth,2026-12-29,1c6035e+,synthesis with kept two-bit comparison groups and the key enable; stopped for its area,,,,,,14552,,101664
44_synth,2026-12-29,aa15ed8,synthesis of the third of three variants on 12 threads,,,,,,14346,52.40,99735
44_place,2026-12-29,aa15ed8,placement with placement parasitics (sq_flush_bundle paths),-167.1,-9044,,,,,,
44_cts,2026-12-29,aa15ed8,repair after the clock tree,-28.8,-38.7,12.0,,,,,
44_grt,2026-12-29,aa15ed8,second repair on the global routes (first route without overflow); its incremental route stopped with GRT-0116,-54.2,-700.3,12.0,,,,,
45_grt,2026-12-29,69a3a3d,global-route stage on run 44's folder; second repair's incremental route ended with GRT-0115,-30.8,-124.5,12.0,,,,,
45_route,2026-12-29,69a3a3d,detailed route on 12 threads (67 min),,,,,0,,,
45_eco,2026-12-29,69a3a3d,one ECO round on the extracted routed database; routed result timed,-16.7,-24.6,3.4,,0,,,
45_final,2026-12-29,69a3a3d,final report with extracted parasitics (SS setup and hold),-16.0,-20.3,13.5,,,,,
45_signoff,2026-12-29,69a3a3d,signoff run: FAIL (rebuilt; slack open at SS setup),-16.9,-25.3,3.3,,0,14850,,108287
46_eco,2026-12-29,216bed5,ECO with long-wire buffers and port-capture clock delays; routed result timed in round 2,0.3,0.0,3.4,,0,,,
46_final,2026-12-29,216bed5,final report with extracted parasitics (SS setup and hold),0.3,0.0,13.5,,,,,
46_signoff,2026-12-29,216bed5,make signoff with signoff/pending empty: SIGNOFF PASS in func bist and shift,0.3,0.0,3.4,,0,14851,,108292
