run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area (um2)
bank_abc_mapping,sack_bank,synthesis,-96,-11818,not run,not run,not run,7658
bank_first_synthesis,sack_bank,synthesis,not timed,not timed,not run,not run,not run,8072
bank_place_trial first,sack_bank,detailed placement,-6.7,-19.3,not run,not run,not run,7822
bank_place_trial second RTL,sack_bank,detailed placement,0.6,0,not run,not run,not run,7838
bank_place_trial third RTL,sack_bank,detailed placement,-4.1,-4.1,not run,not run,not run,7791
bank_place_trial depth 6,sack_bank,detailed placement,-36.1,-2208,not run,not run,not run,8246
bank_place_trial half-space hold,sack_bank,detailed placement,-8.8,-8.8,not run,not run,not run,8252
top_first_synthesis,sack_cache,synthesis,not timed,not timed,not run,not run,not run,4697
top_place_trial,sack_cache,detailed placement,-32.6,-479,not run,not run,not run,130413
bank_clock_tree_trial,sack_bank,clock tree (reports only; no database written),-72.4,-6776,-59.3,not run,not run,8895
bank_first_route,sack_bank,sign-off (routed and streamed),-77.3,-8619,-46.3,0,0,8996
top_first_route 30 um spine,sack_cache,global route stopped with overflow (timing after the clock tree),-255.0,-6447,-139.3,90890,not run,131334
top_first_route 42 um spine,sack_cache,global route,-744.5,-954093,-272.9,0,not run,131382
bank_second_route,sack_bank,sign-off (routed and streamed),-55.2,-5467,-7.2,0,0,9090
top_first_signoff,sack_cache,sign-off (routed and streamed),-283.7,-26970,-327.5,0 after 35 extra passes,0,131816
bank_third_route,sack_bank,global route (stopped before detailed route),-78.1,-2165,-14.8,0 after 4 extra passes,not run,9097
bank_fourth_tree,sack_bank,detailed route (stopped at 35 markers),-69.3,-7410,-13.0,0 after 5 extra passes,35 (stopped),9038
top_second_trial,sack_cache,global route (trial on partition views from its global route),-210.8,-3401,-94.7,0 after 8 extra passes (first pass 716),not run,132321
bank_nack_eco,sack_bank,ECO incremental global route (detailed route stopped in its second pass on the trial),not timed,not timed,not timed,not run,716 after the first detailed-route pass (trial),not run
bank_fourth_tree final,sack_bank,sign-off (final from the routed database; ECO stage stopped),-53.0,-4016,-14.9,0 after 5 extra passes,35 router markers; 11 DRC,8988
top_third_trial B,sack_cache,clock tree (trial on partition views from its global route),-345.5,-2794,-55.9,first pass 1086 (placement),not run,not measured
top_third_trial C,sack_cache,global route (trial on partition views from its global route),-168.1,not read,-39.0,0 after 7 extra passes (first pass 1080),not run,not measured
top_third_trial D,sack_cache,global route (trial on partition views from its global route),-106.9,-311,-50.2,0 after 8 extra passes (first pass 1747),not run,131952
bank_fifth_route,sack_bank,detailed route,-70.0 (global route),-7430 (global route),-13.0 (global route),0 after 5 extra passes,0 router markers,9038
bank_fifth_route ECO stage,sack_bank,timing ECO (981 hold buffers; detailed route stopped at 607 markers after the DRT-1231 retry; not used),-49.5,-3582,8.7,not run,607 router markers,not measured
bank_fifth_route final,sack_bank,sign-off (final from the routed database),-56.3,-6016,-15.0,0 after 5 extra passes,0 router markers; DRC and LVS pass,9038
top_third_trial E,sack_cache,global route (trial on partition views from its global route),-120.7,-21381,-102.2,0 after 22 extra passes (first pass 2698),not run,not measured
bank_nack_eco fifth,sack_bank,ECO detailed route (stopped in its third pass with DRT-1231),not timed,not timed,not timed,not run,354 after the second pass,not measured
top_fourth_run,sack_cache,sign-off (finished from the routed database; timing ECO stage stopped in its detailed route),-48.4,-250.9,-148.9,0 after 4 extra passes (first pass 1097),0 router markers,167264
bank_nack_eco clean route,sack_bank,ECO final and views (route clean after the non-default rule fix; sign-off found raw bracket names),-56.3,-6026,-15.0,not run,0 router markers,15648
top_eco_one,sack_cache,timing ECO stage on top_fourth_run's routed database and final (signoff run --only slack clocks electrical),-63.9,-2141,-30.5,not run (incremental),0 router markers,167264
top_eco_two,sack_cache,sign-off after the timing ECO stage (SIGNOFF OPEN),-51.9,-1436,-32.8,not run (incremental),0 router markers; DRC passes,167264
bank_rebuild,sack_bank,sign-off (rebuilt from an empty build folder at commit 531e0ca; SIGNOFF OPEN),-56.3,-6016,-15.0,0 after 5 extra passes,0 router markers; DRC and LVS pass,9038
bank_scan_groups,sack_bank,sign-off (scan chains grouped by clock net; record check failed on moved figures),-52.5,-4985,-4.8,0 after 4 extra passes,0 router markers; DRC and LVS pass,8748
top_evict_trials 1,sack_cache,global route (eviction stage; port entries left to the placer),-348.2,-5181,-72.7,0 after 23 extra passes,not run,not measured
top_evict_trials 4,sack_cache,clock tree (eviction stage; port entries held in the north strip),-312.8 (scan enable; flow only),-2847,-72.5,first pass 2687,not run,not measured
top_evict_trials 5,sack_cache,clock tree (eviction stage; port entries over their pins in the north strip),-312.7 (scan enable; flow only),-4057,-70.1,first pass 1352,not run,not measured
full_signoff_one sack_bank,sack_bank,make signoff from an empty build folder at commit 0ccc27f (SIGNOFF OPEN),-56.3,-6016,-15.0,0 after 4 extra passes,0 router markers; DRC and LVS pass,9038
full_signoff_one sack_cache,sack_cache,make signoff from an empty build folder at commit 0ccc27f (SIGNOFF OPEN),-36.2,-671,-33.6,0 after 4 extra passes (first pass 1097),0 router markers; DRC and LVS pass,167264
full_signoff_one sack_bank_eco,sack_bank,NACK ECO in the same make signoff (SIGNOFF OPEN),-56.4,-6026,-15.0,not run (incremental),0 router markers; DRC and LVS pass,15648
full_signoff_one sack_cache_eco,sack_cache,NACK ECO top in the same make signoff (SIGNOFF FAIL on the missing record; OPEN when run again with --record),-36.2,-671,-33.6,not run (frozen layout),0 router markers; DRC and LVS pass,167264
top_select_trial,sack_cache,global route (4-thread trial; select registers),-133.8,-270,-143.8,0 after 11 extra passes,not run,not measured
top_select_trial 3,sack_cache,global route (8-thread trial; select registers and fill wait registers held in the spine),-30.1,-167,-63.3,0 after 4 extra passes,not run,not measured
hold_finish bank ECO stage,sack_bank,ECO stage and route retry on the routed partition of bank_scan_groups (scratch),-48.6,-3660,9.5,not run (incremental),0 router markers after the retry stage (221 before),not measured
full_signoff_two sack_bank,sack_bank,make signoff from an empty build folder at commit 8d7747c (SIGNOFF OPEN),-52.5,-4972,-4.8,not measured,0 router markers; DRC and LVS pass,15648
full_signoff_two sack_cache,sack_cache,make signoff from an empty build folder at commit 8d7747c (SIGNOFF OPEN),-135.8,-8774,-39.6,0 after 4 extra passes (first pass 1352),171 router markers after the ECO stage; sign-off DRC (344 of 1716 windows) and LVS pass,167264
full_signoff_two sack_bank_eco,sack_bank,NACK ECO in the same make signoff (SIGNOFF OPEN),-52.7,not read,-4.8,not run (incremental),DRC and LVS pass,15648
full_signoff_two sack_cache_eco,sack_cache,NACK ECO top in the same make signoff (SIGNOFF OPEN),-135.8,-8774,-39.6,not run (frozen layout),DRC and LVS pass,167264
full_signoff_three sack_bank,sack_bank,make signoff from an empty build folder at commit d0c2a3f (SIGNOFF FAIL on a pending hold row with nothing left under it; slack open on setup),-52.2,-3693,9.9,not measured,0 router markers; DRC and LVS pass,15648
full_signoff_three sack_cache,sack_cache,make signoff from an empty build folder at commit d0c2a3f (SIGNOFF FAIL),-29.6,-460,-59.7,0 after 8 extra passes (first pass 2908),1 router marker (short on M6 at partition 2); sign-off DRC (344 of 1716 windows) and LVS pass,167264
full_signoff_three sack_bank_eco,sack_bank,NACK ECO in the same make signoff (SIGNOFF FAIL on the same pending row),-51.9,-3658,9.5,not run (incremental),DRC and LVS pass,15648
full_signoff_three sack_cache_eco,sack_cache,NACK ECO top in the same make signoff (SIGNOFF FAIL),-29.6,-460,-59.7,not run (frozen layout),1 router marker as the frozen top; DRC and LVS pass,167264
bank_repair_passes bank,sack_bank,ECO stage and route retry from synthesis with 100 setup repair passes at placement and clock tree (scratch),-24.8,-86,9.6,8 extra passes at global route,0 router markers,15648
bank_repair_passes top,sack_cache,global route from run full_signoff_three's global placement with 100 repair passes (scratch),-53.0,-2704,-56.7,8 extra passes,not run,167264
top_port_balance,sack_cache,global route from run full_signoff_three's placement with the port registers balanced to the mean (scratch),-43.0,-165,-54.4,8 extra passes,not run,167264
top_edge_columns,sack_cache,global route from run full_signoff_three's clock tree database with M7 kept out of four partition edge columns (scratch),-27.3,-224,-62.9,4 extra passes,not run,167264
bank_setup_skew,sack_bank,ECO stage and route retry on run full_signoff_four's routed partition with later clocks on the B2 capture registers (scratch),-5.0,-7,9.6,not run,0 router markers after the route retry,15648
full_signoff_four bank,sack_bank,make signoff from an empty build folder at commit 81b2baf: partition sign-off and the NACK ECO's partition,-24.8,-86,9.6,8 extra passes at global route,0 router markers,15648
full_signoff_four top,sack_cache,make signoff from an empty build folder at commit 81b2baf: top to its route retry after the ECO stage's route (stopped on DRT-1231),-59.0 at global route,-579 at global route,-67.1 at global route,2531 first pass; 8 extra passes,0 markers after the main route; 3599 after the ECO stage,167264
full_signoff_five bank,sack_bank,make signoff from an empty build folder at commit 9d0a02c: partition sign-off and the NACK ECO's partition,-5.0,-7,9.6,8 extra passes at global route,0 router markers after the route retry,15648
full_signoff_five top,sack_cache,make signoff from an empty build folder at commit 9d0a02c: top sign-off and the NACK ECO's top,-76.6,-111,-44.0,1805 first pass; 7 and 4 extra passes,0 router markers,167265
handoff_five,both,make handoff and flat-timing-eco on the databases of run full_signoff_five (commit 9d0a02c): the four hand-off folders written,-76.6 (ECO flat; as frozen),-292 (ECO flat),-44.0 (ECO flat),not run,not run,not measured
bank_retap_trial,sack_bank,make signoff-bank at commit b3325ab from run five's routed partition: ECO stage to views (sign-off not run),-33.7,-1240,-8.9,not run,0 router markers after the route retry,15648
top_signoff_six,sack_cache,make signoff-top at commit 8da4cc3 from run five's partition and top grid: top sign-off and own checks (NACK ECO top not run),-3.7,-4,-38.8,not measured; 12 GRT extra-pass lines at global route,0 router markers after the route fix,167265
full_signoff_seven bank,sack_bank,make sack_bank-final at commit 903ed44 then make signoff at commit fc6afa1 (empty build folder): partition sign-off and the NACK ECO's partition with the new shift-mode constraints,-5.0,-7,9.6,not measured,0 router markers after the route retry,15648
full_signoff_seven top,sack_cache,same run: top stopped in its second detailed-route pass (not signed off),-144.0 at global route,-8231 at global route,-83.4 at global route,2 GRT extra-pass lines at global route; no overflow at the end,15880 after the first detailed-route pass,167265
grt_last_repair_trial,sack_cache,session on run full_signoff_seven's global-route database: slew repair after the last route (commit ce518c1),-95.5 (from -125.0),-3315 (from -7776),-73.5,no overflow after the incremental route,not routed,167265
bank_capture_vt,sack_bank,"trial on run full_signoff_seven's routed partition: ECO stage with capture registers swapped to SLVT, route retry, final; signoff --only slack",-1.5 (from -5.0),-2.7 (from -7.0),8.1,not measured,0 router markers after the ECO route,not measured
full_signoff_eight bank,sack_bank,make signoff at commit 1c3e934 in run full_signoff_seven's build folder (partition stages unchanged by content): partition and NACK ECO partition sign-off,-5.0,-7,9.6,not measured,0 router markers (run seven's database),15648
full_signoff_eight top,sack_cache,same run: top from global route to GDS and sign-off (DRC unfinished when the run was stopped),-46.3,-1208,-54.7,no overflow at the end of global route,0 router markers after the route retry,167265
port_advance,sack_cache,trial on run full_signoff_eight's routed and clock-tree databases: port leaves onto earlier taps (flow's view; no sign-off),not measured,not measured,-11.5 at arr_data[43] before new hold buffers (from -65.3),not measured,not measured,not measured
top_path_vt,sack_cache,trial on run full_signoff_eight's route-fix database: path_vt stage (263 cells to SLVT; flow's view equal to sign-off's before the swaps; no sign-off after),-24.3 (from -46.3),-24 (from -1208),-53.3 (unchanged),not measured,no wire changed,not measured
bank_path_vt,sack_bank,trial on the route-retry database of run full_signoff_nine's first start: threshold stage (45 path cells and the meta SRAM's clock buffer to SLVT) and final; signoff --only slack,3.3 (from -0.5),0,9.5,not measured,no wire changed,15648
full_signoff_nine bank,sack_bank,make signoff at commit a1c0752 in run full_signoff_eight's build folder: partition from its ECO stage through the threshold stage; partition and NACK ECO partition SIGNOFF PASS,3.3,0,9.5,not measured,0 router markers,15648
full_signoff_nine top,sack_cache,same run: top from its clock tree to detailed route (stopped at 1 router marker after 18 passes; no sign-off),-81.1 (global route flow's view),-196 (global route),-58.0 (global route flow's view),no overflow at the end of global route,1 router marker when stopped,167265
full_signoff_ten bank,sack_bank,make signoff at commit f604409 in run full_signoff_nine's build folder: partition stages reused; partition and NACK ECO partition SIGNOFF PASS again with run nine's figures,3.3,0,9.5,not measured,0 router markers,15648
full_signoff_ten top,sack_cache,top from synthesis on the fabric reset mend and the port budgets counted from the mean (third start at commit 9f93ff4) to GDS; its sign-off (next session; every stage reused) passed every check but the port skew at SS (43.4 ps against 42),0.0 (sign-off),0 (sign-off),2.1 (sign-off at FF),no overflow at the end of global route,0 (sign-off DRC),167265
full_signoff_eleven top,sack_cache,port window stage (delaybuf_0_clk to RVT) on run ten's routed top; final and GDS; top and NACK ECO top sign-off SIGNOFF PASS (28 and 29 checks),0.0 (sign-off),0 (sign-off),2.1 (sign-off at FF),no wire changed,0 (sign-off DRC),167265
