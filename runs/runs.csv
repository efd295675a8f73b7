run,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2,cells,record
r01-lanes3,all levels,c695ea6,trial synthesis,3,,,,,6824.4,47761,r01_trial_synthesis.rst
r01-lanes4,all levels,c695ea6,trial synthesis,7,,,,,7982.9,56959,r01_trial_synthesis.rst
r02,mie_gfmul,c695ea6,place + global route,195.0,0.0,-11.6,0,,1028.2,8444,r02_partition_placement.rst
r03,mie,cc339d4,global placement,-117.3,-36247.0,-7.0,,,17008.8,25908,r03_top_first_placement.rst
r03-place,mie,cc339d4,place + global route,82.5,0.0,-7.0,41,,17034.2,26277,r03_top_first_placement.rst
r04,mie,ea84bd1,synthesis,-1149,,,,,,29742,r04_reset_bound.rst
r05,mie,c695ea6,global placement,25.2,0.0,-7.0,,,16991.0,25830,r05_outline.rst
r05-b,mie,c695ea6,global placement (254.88 x 127.44),-296.3,-4365.2,-8.9,,,17022.6,26230,r05_outline.rst
r06-global,mie,c695ea6,global placement,3.6,0.0,-9.0,,,17022.0,26234,r06_top_placement.rst
r06,mie,c695ea6,place + global route,78.7,0.0,-9.5,83,,17063.6,26724,r06_top_placement.rst
r07,mie,c695ea6,floorplan and log checks on bad inputs,,,,,,,,r07_check_floorplan_fail.rst
r08,both,c695ea6,early sign-off,,,,,,,,r08_early_signoff.rst
r09-a,mie,c695ea6,clock tree + repair + global route (254.88 x 127.44),-43.9,-391.7,-70.2,273,,17573.6,32427,r09_clock_tree_trial.rst
r09-partition,mie_gfmul,c695ea6,clock tree + repair + global route,108.5,0.0,9.3,0,,1068.8,8874,r09_clock_tree_trial.rst
r09,mie,c695ea6,clock tree + repair + global route,34.0,0.0,-10.2,109,,17609.4,32699,r09_clock_tree_trial.rst
r10-trial3,all levels,7056271,trial synthesis,,,,,,6825.6,47724,r10_end_state.rst
r10-trial4,all levels,7056271,trial synthesis,,,,,,7959.7,56517,r10_end_state.rst
r10-partition,mie_gfmul,7056271,place + global route,195.3,0.0,-10.8,0,,1028.3,8445,r10_end_state.rst
r10-partition-tree,mie_gfmul,7056271,clock tree + repair + global route,129.1,0.0,7.6,0,,1069.2,8873,r10_end_state.rst
r10-global,mie,7056271,global placement,54.8,0.0,-6.9,,,17017.1,25854,r10_end_state.rst
r10,mie,7056271,place + global route,91.5,0.0,-6.9,247,,17060.8,26479,r10_end_state.rst
r10-tree,mie,7056271,clock tree + repair + global route,38.2,0.0,-12.0,48,,17598.8,32402,r10_end_state.rst
r10-openroad-partition,mie_gfmul,7056271,place + global route (OpenROAD),144.2,0.0,-11.7,0,,1019.3,8375,r10_end_state.rst
r10-openroad,mie,7056271,place + global route (OpenROAD),-42.4,-150.3,-8.4,0,,17019.1,26385,r10_end_state.rst
r11-first,mie_gfmul,5885fc0,route + GDS + sign-off (first grid),127.0,0.0,6.5,0,54,1069.2,8873,r11_partition_route.rst
r11,mie_gfmul,2690e22,route + GDS + sign-off (PASS),147.8,0.0,7.5,0,0,1073.3,8939,r11_partition_route.rst
r12-first,mie,5885fc0,route + GDS + sign-off without drc,-1188.7,-1188.7,3.7,102,0,17768.1,35570,r12_top_route.rst
r12,mie,2690e22,route + GDS + sign-off (OPEN),51.7,0.0,3.0,2,0,17722.7,35290,r12_top_route.rst
r13,both,e29e471,flat timing (6 mode-corners),52.8,0.0,3.0,,,,,r13_flat_timing.rst
r14,mie,e29e471,netlist runs + power + static drop (bench 6722dbf),51.7,0.0,3.0,2,0,17722.7,35290,r14_top_netlist_runs.rst
r15,mie,e29e471,static drop by feed and by layer (r12 layout),,,,,,,,r15_static_drop.rst
r16,mie,e29e471,route + GDS + sign-off on the frozen outline (PASS),53.9,0.0,2.3,0,0,17781.9,35772,r16_frozen_outline.rst
r17,mie final,e29e471 + eco,route + GDS + sign-off on the base floorplan (PASS),54.2,0.0,4.0,0,0,18242.5,38454,r17_final_layout.rst
r18,all levels,4fc8661,release: make signoff from a clean clone (PASS at every level),53.9 / 54.2,0.0,2.3 / 4.0,0,0,,,r18_release.rst
r19,mie,4fc8661,diagnosis of the 1.0 clock tree,,,,,,,,r19_clock_diagnosis.rst
r20,mie,e29e471,clock structure trials to clock tree and route in scratch builds,,,,,,,,r20_clock_structure.rst
r21-first,all levels,b75af2e,make signoff from a clean clone (PASS at every level; final scan chains broken),39.0 / 76.4,0.0,4.7 / 2.7,0,0,,,r21_release.rst
r21,all levels,905fb5f,release 1.1: make signoff from a clean clone (PASS at every level),39.0 / 74.2,0.0,4.7 / 2.9,0,0,,,r21_release.rst
r22,mie,e29e471,spare cells and SRAM window trials to sign-off in the working build,16.7 / 65.1,0.0,5.3 / 3.0,,,,,r22_spares_and_window.rst
r23-first,all levels,06fe64b,make signoff from a clean clone (PASS at every level and revision; metal utilization script failed),16.7 / 65.1 / 59.0,0.0,5.3 / 3.0 / 3.0,0,0,,,r23_release.rst
r23,all levels,876f0b6,release 1.2: make signoff from a clean clone (PASS at every level and revision),16.7 / 65.1 / 61.4,0.0,5.3 / 3.0 / 3.0,0,0,,,r23_release.rst
r24-first,mie,55e600c,whole sign-off of the first gated base with release 1.2's routing stage (FAIL on the record check only),84.0,0.0,2.4,,0,,,r24_power_trials.rst
r24,all levels,ed0ab2e,trial of the release structure: sign-off timing of base and final (--only slack),96.9 / 82.0,0.0,2.1 / 3.4,,,,,r24_power_trials.rst
r25,all levels,26b1769,release 1.3: make signoff from a clean clone (PASS at every level and revision),96.9 / 82.0 / 75.8,0.0,2.1 / 3.4 / 3.4,0,0,,,r25_release.rst
r26-metal-833,mie_metal,26b1769,release 1.3's metal revision timed at 0.833 ns (--only timing; FAIL: port-register window and shift bound),6.4,0.0,3.4,,,,,r26_speed_grade_trials.rst
r26-gfmul-released,mie_gfmul_fast,230837e,released partition signed off at 0.833 ns (FAIL: VSS drop 0.514%),108.4,0.0,7.5,0,,1063.8,,r26_speed_grade_trials.rst
r26-gfmul-relaid,mie_gfmul_fast,24deb26,new partition layout with 1.4 um M8 straps (FAIL: VSS drop 0.582%),111.8,0.0,5.6,0,,1069.5,,r26_speed_grade_trials.rst
r26-gfmul-mesh,mie_gfmul_fast,3fb8d37,released partition with 1.4 um M8 straps (all checks pass but the record),108.2,0.0,7.5,0,0,1063.8,,r26_speed_grade_trials.rst
r26-fast3,mie_fast,1bb09da,top on the widened partition with port trim at 4.4% (FAIL: port-register window 42.85 ps),48.5,0.0,2.3,0,0,,,r26_speed_grade_trials.rst
r26-fast4,mie_fast,a1ec334,top with port trim at 3.8% (all checks pass but levels and record),48.3,0.0,2.3,0,0,,,r26_speed_grade_trials.rst
r27,all levels,b6981f0,release 1.4: make signoff from a clean clone (PASS at all six levels),96.9 / 82.0 / 75.8 / 48.3,0.0,2.1 / 3.4 / 3.4 / 2.3,0,0,,,r27_release.rst
r28-synth,mie_quad,d1016e4,trial synthesis at four lanes (top 20364 cells; all levels with five copies),2,,,,,8239.9,58014,r28_quad_trial.rst
r28-place,mie_quad,08cdcbf,placement on the derived outline 274.32 x 137.16 um (42.93% over all levels),79.6,0.0,12.7,10,,4597.0,31588,r28_quad_trial.rst
r28-route,mie_quad,08cdcbf,trial layout routed,70.0,0.0,5.5,0,0,4947.3,35581,r28_quad_trial.rst
r28-signoff,mie_quad,08cdcbf,sign-off of the trial layout (every check but the record),66.3,0.0,1.7,0,0,4737.1,28375,r28_quad_trial.rst
r29-a,mie_quad,c5ffa10,free early taps and data pins under their lanes (FAIL: hold at FF -1.8 ps on 21 APB registers),59.3,0.0,-1.8,0,0,,35912,r29_quad_first_pass.rst
r29,mie_quad,18db17b,first full pass: SIGNOFF PASS (29 checks); flat timing passes,60.4,0.0,0.2,0,0,4752.3,28708,r29_quad_first_pass.rst
r30,all levels,f38fb1e,make signoff from a clean clone (PASS at all seven levels with their record checks),96.9 / 82.0 / 75.8 / 48.3 / 60.4,0.0,2.1 / 3.4 / 3.4 / 2.3 / 0.2,0,0,,,r30_seven_levels.rst
r31,mie_metal,052c084,metal rebuild with the derivation in name order (sign-off FAIL: lock on the older limits copy and levels and power on the restreamed partition GDS; a rerun of those four passed),74.5,0.0,3.4,,0,4539.8,,r31_metal_derivation_order.rst
r32-route,mie_quad,13db17a,closure layout routed (early gates aimed one by one; inputs from FF's reference; spares in the tag SRAM channels),48.4,0.0,5.6,0,0,,35968,r32_quad_closure.rst
r32,mie_quad,13db17a,closure: SIGNOFF PASS (29 checks) with the outline's goal; flat timing passes,57.8,0.0,4.9,0,0,4758.3,28762,r32_quad_closure.rst
r33,all levels,50a76c6,release 1.5: make signoff from a clean clone (PASS at all seven levels with their record checks),96.9 / 82.0 / 74.5 / 48.3 / 57.8,0.0,2.1 / 3.4 / 3.4 / 2.3 / 4.9,0,0,,,r33_release.rst
r34-place,mie_compact,e1a91fa,placement at 233.28 x 116.64 um (floorplan F3; spares in every SRAM pin channel),105.2,0.0,6.9,47,,,,r34_compact_trial.rst
r34-T1,mie_compact,e1a91fa,trial T1 routed (core_clk on the north edge; early taps behind branch repeaters),60.2,0.0,5.6,18,0,,37298,r34_compact_trial.rst
r34-T4,mie_compact,27764ec,trial T4 routed and signed off (south entry with an early root; every check passed but the record),88.5,0.0,7.7,,0,4912.2,,r34_compact_trial.rst
r35-a,mie_compact,632eed7,first full pass layout: SIGNOFF PASS (29 checks; recording); clock report failed a map SRAM pin at 35.0 ps,105.7,0.0,8.1,11,0,4912.8,,r35_compact_first_pass.rst
r35,mie_compact,d7526a1,first full pass: SIGNOFF PASS (29 checks); flat timing passes; cells and power over their targets,105.8,0.0,8.1,11,0,4912.8,30299,r35_compact_first_pass.rst
r36-mie,mie,1c7ea53,repaired RTL: layout and recording sign-off: SIGNOFF PASS (29 checks),75.2,0.0,4.0,,0,4164.2,25785,r36_order_repairs.rst
r36-final,mie_final,1c7ea53,repaired RTL: layout and recording sign-off: SIGNOFF PASS (30 checks),58.6,0.0,3.6,,0,4550.4,27554,r36_order_repairs.rst
r36-metal,mie_metal,1c7ea53,repaired RTL: metal change derived on the new final; recording sign-off: SIGNOFF PASS (30 checks),49.2,0.0,3.6,,0,4550.4,27554,r36_order_repairs.rst
r36-fast,mie_fast,1c7ea53,repaired RTL: layout and recording sign-off: SIGNOFF PASS (30 checks),34.3,0.0,7.7,,0,4577.1,28129,r36_order_repairs.rst
r36-quad,mie_quad,1c7ea53,repaired RTL: layout and recording sign-off: SIGNOFF PASS (29 checks),50.2,0.0,6.0,,0,4752.1,28849,r36_order_repairs.rst
r36-compact,mie_compact,1c7ea53,repaired RTL: layout and recording sign-off: SIGNOFF FAIL on the port-register window (scan-out register of chain 10 at 55.7 ps),121.5,0.0,7.4,,0,5021.0,31641,r36_order_repairs.rst
r37-mie,mie,a86b25f,release 1.5.1: fresh-clone rebuild (DEF equal to r36) and sign-off with its record: SIGNOFF PASS (30 checks),75.2,0.0,4.0,,0,4164.2,25785,r37_release.rst
r37-final,mie_final,a86b25f,release 1.5.1: SIGNOFF PASS (31 checks),58.6,0.0,3.6,,0,4550.4,27554,r37_release.rst
r37-metal,mie_metal,a86b25f,release 1.5.1: SIGNOFF PASS (31 checks),49.2,0.0,3.6,,0,4550.4,27554,r37_release.rst
r37-fast,mie_fast,a86b25f,release 1.5.1: SIGNOFF PASS (31 checks),34.3,0.0,7.7,,0,4577.1,28129,r37_release.rst
r37-quad,mie_quad,a86b25f,release 1.5.1: SIGNOFF PASS (30 checks),50.2,0.0,6.0,,0,4752.1,28849,r37_release.rst
r37-compact,mie_compact,a86b25f,fresh-clone rebuild: SIGNOFF OPEN on the port-register window (pending),121.5,0.0,7.4,,0,5021.0,31641,r37_release.rst
r38-mie,mie,647aac6,chunk MACs issued ahead of later read lines: layout with the routing stage's window trim and recording sign-off: SIGNOFF PASS (29 checks),79.3,0.0,3.0,,0,4350.5,,r38_chunk_mac_issue.rst
r38-final,mie_final,647aac6,chunk MACs issued ahead of later read lines: layout with the routing stage's window trim and recording sign-off: SIGNOFF PASS (30 checks),46.9,0.0,5.3,,0,4749.4,,r38_chunk_mac_issue.rst
r38-metal,mie_metal,647aac6,metal change derived again on the new final; recording sign-off: SIGNOFF PASS (30 checks),43.0,0.0,5.6,,0,4749.4,,r38_chunk_mac_issue.rst
r38-fast,mie_fast,647aac6,chunk MACs issued ahead of later read lines: layout and recording sign-off: SIGNOFF PASS (30 checks); SRAM pin 34.8 ps (pending),48.2,0.0,5.5,,0,4733.1,,r38_chunk_mac_issue.rst
r38-quad,mie_quad,647aac6,chunk MACs issued ahead of later read lines: layout and recording sign-off: SIGNOFF PASS (29 checks; a first run started before the partition's run failed on levels); utilization 44.56% (pending),59.6,0.0,8.1,,0,5000.4,,r38_chunk_mac_issue.rst
r38-compact,mie_compact,647aac6,chunk MACs issued ahead of later read lines: layout only; not signed off,,,,,,,,r38_chunk_mac_issue.rst
r39-mie,mie,09b90ee,chunk MACs counted by every read-queue entry: layout and recording sign-off: SIGNOFF PASS (29 checks),60.1,0.0,6.7,,0,4351.6,26436,r39_sweep_chunk_mac.rst
r39-final,mie_final,09b90ee,chunk MACs counted by every read-queue entry: layout and recording sign-off: SIGNOFF PASS (30 checks),48.8,0.0,3.5,,0,4781.4,29406,r39_sweep_chunk_mac.rst
r39-metal,mie_metal,09b90ee,metal change derived again on the new final; recording sign-off: SIGNOFF PASS (30 checks),45.2,0.0,3.5,,0,4781.4,29406,r39_sweep_chunk_mac.rst
r39-fast,mie_fast,09b90ee,chunk MACs counted by every read-queue entry: layout with the last hold repair referenced at FF and recording sign-off: SIGNOFF PASS (30 checks),43.3,0.0,3.4,,0,4751.2,29050,r39_sweep_chunk_mac.rst
r39-quad,mie_quad,09b90ee,chunk MACs counted by every read-queue entry: layout and recording sign-off: SIGNOFF PASS (29 checks); utilization 44.65% (pending),32.5,0.0,8.0,,0,5033.2,30326,r39_sweep_chunk_mac.rst
r39-fast-first,mie_fast,137624f,first layout of the new RTL: sign-off timing and electrical only failed hold at FF by 3.2 ps on one input path,,,-3.2,,,,,r39_sweep_chunk_mac.rst
r40-base,mie,c94f902,bench case e6_slot_fold (slot fold of chunk bits 8 to 33): function checks lock design bench coverage mutants pass; the fold without chunk bit 23 fails only that case's run,,,,,,,,function_checks.rst
r40-final,mie_final,c94f902,bench case e6_slot_fold (slot fold of chunk bits 8 to 33): function checks lock design bench coverage mutants pass; the fold without chunk bit 23 fails only that case's run,,,,,,,,function_checks.rst
r40-metal,mie_metal,c94f902,bench case e6_slot_fold (slot fold of chunk bits 8 to 33): function checks lock design bench coverage mutants pass; the fold without chunk bit 23 fails only that case's run,,,,,,,,function_checks.rst
r40-fast,mie_fast,c94f902,bench case e6_slot_fold (slot fold of chunk bits 8 to 33): function checks lock design bench coverage mutants pass; the fold without chunk bit 23 fails only that case's run,,,,,,,,function_checks.rst
r40-quad,mie_quad,c94f902,bench case e6_slot_fold (slot fold of chunk bits 8 to 33): function checks lock design bench coverage mutants pass; the fold without chunk bit 23 fails only that case's run,,,,,,,,function_checks.rst
