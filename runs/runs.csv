run,record,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,utilization_pct,signoff_setup_ps,signoff_hold_ps,note
first_placement,first_placement.rst,place,29.1,0,,,,8502,55.1,,,two shell lanes; earlier RTL
one_lane_placement,first_placement.rst,place,20.1,0,,,,7365.0,54.8,,,one shell lane; core 192.78 x 128.52 um
tree_macros_as_sinks,clock_tree.rst,cts,-2.6,-2.6,-40.1,,,,,,,trial before repair; macros on the tree builder's own tree; skew 59 ps
tree_macros_hung,clock_tree.rst,cts,32.4,0,5.5,,,7839.1,56.7,,,macros hung by arrival; 4006 hold cells; 48 at the macros
route_1,first_route.rst,route,34.2,0,5.0,0,2,7909.9,57.0,,,M4 spacing between the abutting macros
route_2,first_route.rst,final,37.5,0,4.9,0,0,7865.8,56.8,46.6,3.8,sign-off groups; 58 ports without a buffer
route_3,first_route.rst,final,31.3,0,5.0,0,0,7909.6,57.0,,,port buffers; sign-off groups; netlist unreadable (a cell and a net of one name)
route_4,signoff.rst,final,48.1,0,5.2,0,0,7993.2,57.3,51.5,5.1,whole sign-off FAIL on structure crossings ir (configuration)
route_5,clock_tree.rst,final,41.3,0,4.4,0,0,7826.1,56.6,46.0,4.3,scan chains along the leaves; 3088 hold cells; sign-off groups all pass
route_5_signoff,signoff.rst,signoff,46.0,0,4.3,0,0,7707.6,56.6,46.0,4.3,whole sign-off PASS at commit be9be62
route_6,release.rst,final,41.3,0,10.2,0,0,7772.4,56.9,46.0,9.9,ECO hold margin 8 ps; 3904 hold cells; make signoff in a fresh clone: SIGNOFF PASS 30 passed
hold_recovery_tree_taps,hold_recovery.rst,final,43.5,0,9.9,0,0,7763.6,56.4,,,1.0 netlist; macro clock cells on taps; no hold repair at the tree stage; 2719 hold cells (cts 13 groute 1947 eco 759)
hold_recovery_1,hold_recovery.rst,final,39.3,0,8.0,0,0,7614.8,55.8,47.5,6.6,1.0 netlist at commit 0b6ee6e; taps; stream input gates 15 ps early; chains by gate; hold repair of missed ends only; 925 hold cells (cts 26 groute 730 eco 169); RVT swap 30519 cells; leakage TT 97.33 to 77.63 uW
route_7a,hold_recovery.rst,final,37.8,0,10.3,,,7969.9,57.2,,,RTL 1.1 (commit 3778c4e) with release 1.0's tree steps; 4882 hold cells; idle 9.0% of full load
route_7,hold_recovery.rst,final,33.4,0,8.0,,0,7589.9,55.7,37.7,6.3,RTL 1.1 with taps and hold on known wires; ECO hold margin 8 ps; 1001 hold cells; clock check fails on macro advance and port window
route_9,release.rst,final,44.7,0,10.0,,0,7630.4,55.8,50.8,7.6,port gates 8 ps early; trunk registers on the port target; no tap on the root net; ECO hold margin 10 ps; 1098 hold cells; idle 10.1%
route_9b,hold_recovery.rst,final,44.7,0,12.0,,0,7660.7,55.9,50.8,10.8,route 9 with ECO hold margin 12 ps; 1508 hold cells
eco_1_2,eco_1_2.rst,eco,44.7,0,10.0,,0,7631.6,55.8,50.8,7.6,release 1.2 functional ECO on route 9; 13 cells added 4 removed 0 resized 0 moved; changed nets held to M2-M3; no DRC marker that route 9 lacks; sign-off from make signoff at de92b41
spares_a,spares_1_3.rst,final,45.0,0,10.0,,,7748.6,56.3,,,first layout with 48 spare groups; hold margins 5 and 10 ps; 1306 hold cells; SLVT 15.9%; idle 10.6%
spares_b,spares_1_3.rst,final,45.0,0,8.1,,,7735.3,56.2,,,hold margins 5 and 8 ps; 1114 hold cells
spares_c,spares_1_3.rst,final,45.2,0,10.0,,,7742.7,56.3,,,hold margins 0 and 10 ps; 1213 hold cells
spares_d,spares_1_3.rst,final,45.2,0,8.0,,,7729.2,56.2,,,hold margins 0 and 8 ps; 1027 hold cells; SLVT 15.9%; idle 0.836 of 7.906 mW (10.6%)
spares_e,spares_1_3.rst,final,45.1,0,8.0,,,7719.7,56.2,,,spares_d with placement keeping no repair; 929 hold cells; SLVT 11.5%; idle 9.8%
spares_f,spares_1_3.rst,final,45.0,0,8.0,,0,7729.2,56.2,47.2,6.9,release 1.3: spares_d with the SLVT-to-LVT step of the leakage recovery; 1027 hold cells; SLVT 6.5%; idle 0.780 of 7.804 mW (10.0%); sign-off from signoff run --record at commit 224a9be
spares_g,spares_1_3.rst,final,45.1,0,8.0,,,7719.7,56.2,,,spares_e and spares_f together; 929 hold cells; SLVT 5.5%; idle 9.5%; failed the floorplan check (triangle store's logic beyond its west edge)
eco_1_4,eco_1_4.rst,eco,45.0,0,8.0,,0,7729.2,56.2,47.2,6.9,release 1.4 metal-only ECO on spares_f (final DEF 4cb76060190b to ECO DEF 50b93e75f8f7); 9 spares used (8 gates and spare_b0_c2_sdfh_1 with its clock moved to clknet_leaf_32_clk); 0 cells added removed resized moved; 24 nets rerouted; sign-off from signoff run --record of foulard_dmm_eco
clean_1_4,release.rst,signoff,,,,,0,,,47.2,6.9,release 1.4 clean-checkout make signoff at e7e36d9: foulard_dmm rebuilt (final DEF 4cb76060190b) SIGNOFF PASS 29 passed; ECO DEF 50b93e75f8f7 foulard_dmm_eco SIGNOFF PASS 32 passed; every project check PASS on both layouts; 0 of 7 parts failed
clean_1_4b,release.rst,signoff,,,,,0,,,47.2,6.9,release 1.4 clean-checkout make signoff at e16ff05 (release commit): as clean_1_4 with the eighth part make eco-drc-windows PASS (same 56 windows and 64772 markers; 232 of 411 new ECO wire pieces in windows 0 24 26 33); 0 of 8 parts failed
place_2_0_a,grade_2_0.rst,place,17.5,0,,,,7547.0,55.5,,,release 2.0 first placement at 1.000 ns: synthesis at 1.000 ns and the placer's repair kept; worst u_fnorm.product[74]; accumulator read path +26.0 ps; floorplan check FAIL 55.2% without spares
place_2_0_b,grade_2_0.rst,groute,24.6,0,,,,7546.8,55.5,,,synthesis at 1.111 ns and the placer's repair kept (+257 um2); floorplan check FAIL 55.2% without spares
place_2_0_c,grade_2_0.rst,groute,29.5,0,,,,7506.9,55.3,,,synthesis at 1.000 ns and the placer's repair not kept; 54.9% without spares; 920 hold cells at global route
route_2_0_d,grade_2_0.rst,final,33.1,0,8.0,0,0,7926.4,57.0,40.3,6.4,synthesis at 1.111 ns and the placer's repair not kept; placed at 54.6% without spares; M8 and M9 straps 2.0 um; 1025 hold cells; SLVT 11.1%; sign-off --only timing groups of foulard_dmm_1ghz
eco_faults_2_0_a,eco_faults_2_0.rst,eco,,,,,,,,,,make eco-faults on release 2.0's final DEF de5c7bf27151 with the test change end_sent.patch: one spare BUFx4 a hold round; end_sent hold at FF -24.9 then -12.0 then +6.1 ps against the 8 ps margin; stage failed after two repair rounds; planted faults not reached
eco_faults_2_0_b,eco_faults_2_0.rst,eco,33.1,0,8.0,,,,,,,as eco_faults_2_0_a with hold rounds sized by the gain per buffer (12.9 ps at FF): 3 BUFx4 in two repair rounds; worst touched hold +20.9 ps at FF; 6 spares used; ECO DEF f3e700ab59f3 twice; every planted fault failed its check
signoff_2_0_1ghz,signoff.rst,signoff,,,,,0,7807.9,,40.3,6.4,release 2.0 route_2_0_d: signoff run signoff/foulard_dmm_1ghz.toml --record at 1b6eb47: SIGNOFF PASS 29 passed; IR VDD 1.72% VSS 2.02%; 69.288 mW; 75100 stock DRC markers
signoff_2_0_900,signoff.rst,signoff,,,,,0,7807.9,,151.3,6.4,release 2.0 route_2_0_d at 1.111 ns: signoff run signoff/foulard_dmm.toml --record at 593600c: SIGNOFF PASS 28 passed; IR VDD 1.59% VSS 1.87%; 64.396 mW
clean_2_0,release.rst,signoff,,,,,0,7807.9,55.0,40.3,6.4,release 2.0 clean-checkout make signoff at fcfc154: final DEF de5c7bf27151; foulard_dmm_1ghz SIGNOFF PASS 30 passed; foulard_dmm SIGNOFF PASS 29 passed (setup +151.3 ps at 1.111 ns); every project check PASS at 1.000 ns; final netlist equal to the RTL; 0 of 5 parts failed in 111 min
trial_2l,first_pass_2l.rst,synth,,,,,,7694.3,,,,derivative foulard_dmm_2l (DMM_SHELL_LANES=2) trial synthesis at 1.000 ns at 97714d7: 57442 cells with 14 macros (estimate 55500; u_spass 16100)
place_2l_a,first_pass_2l.rst,place,-70.9,-6423.8,,,,8686.0,54.5,,,derivative at 98837cc: core 202.50 x 135.00 um (500 rows 3750 sites); 54.1% without spares; floorplan check PASS; ideal clocks and no placer repair (worst u_accum plan_forward); lane read paths worst +117.4 ps (lane 0 low column read address)
route_2l_a,first_pass_2l.rst,final,40.6,0,8.0,0,0,9054.1,55.8,45.5,6.6,derivative first routed layout at 98837cc: final DEF ccac6c09092e; 844 hold cells; SLVT 8.5% of 62271; M8 and M9 straps 2.0 um at 6.0 um a pair; sign-off from signoff_2l_first
signoff_2l_first,first_pass_2l.rst,signoff,,,,,0,8928.8,,45.5,6.6,derivative route_2l_a: signoff run signoff/foulard_dmm_2l.toml at adacf00: SIGNOFF FAIL 29 passed failed record (no runs/signoff.csv row); IR VDD 1.29% VSS 1.29%; 66.736 mW; cluster 811 cycles (1.014 of plan); mutants 96.7/90.0; 95486 stock DRC markers
route_2l_b,closure_2l.rst,leakage,32.6,0,8.0,0,0,,,,,derivative with spare group r4_c10 at 186 122 um (2f7066a with the spare change): leakage stage FAIL; setup at SS 35.4 to 32.6 ps after the swaps (bound 2 ps); a lane inner-product path slowed through side-input slews
route_2l_c,closure_2l.rst,final,35.5,0,8.0,0,0,9017.9,55.7,39.9,6.4,derivative closing layout at ed55c01: leakage take-back over side inputs; final DEF e11c4b2b1e7c; 757 hold cells; SLVT 10.4% of 62113; check-spares 19.93 um PASS; sign-off from signoff_2l_close
signoff_2l_close,closure_2l.rst,signoff,,,,,0,8892.6,,39.9,6.4,derivative route_2l_c: signoff run signoff/foulard_dmm_2l.toml -j 4 --record at 78b7761: 29 passed; record failed on the pending row alone (removed in f66f47c); IR VDD 1.28% VSS 1.29%; 66.696 mW; cluster 811 cycles (1.0137 of plan); mutants 96.7/90.0; 95939 stock DRC markers
grid_final_2l,closure_2l.rst,grid,,,,,,,,,,derivative full-load estimate on final DEF e11c4b2b1e7c (make grid-final with signoff_2l_close): 90.246 mW; VDD 1.78% VSS 1.79%; the same solve at workload power 1.284/1.290% against sign-off's 1.284/1.290%
release_2_1,release.rst,signoff,,,,,0,8892.6,54.1,39.9,6.4,make signoff in a fresh clone of f66f47c (empty build folder and HOME; pinned threads): 0 of 9 parts failed in 156 min; SIGNOFF PASS foulard_dmm_1ghz 30 and foulard_dmm 29 on final DEF de5c7bf27151; SIGNOFF PASS foulard_dmm_2l 30 on final DEF e11c4b2b1e7c (record 22 of 22)
ci_2_1,release.rst,ci,,,,,,,,,,make ci in a fresh clone of f66f47c with an empty HOME beside the release run's first part: 29 passed 0 failed in 1076 s
layout_2_2_a,release.rst,leakage,15.3,0,8.1,0,,,,,,release 2.0 from the mended RTL at 6c80ba9: the leakage stage failed; setup 25.4 to 15.3 ps at SS after the swaps without the side-input take-back
layout_2_2_b,release.rst,final,26.2,0,8.1,0,0,7862.9,56.8,,,release 2.0 with the side-input take-back at 3917e0a: make check-floorplan failed on macro-facing (u_tstore.u_ram pins east; 62 connected cells beyond the pin edge and 151 beyond the west edge)
layout_2_2_c,release.rst,final,37.6,0,8.1,0,0,7889.2,56.9,45.5,6.6,release 2.0's release 2.2 layout at 4ded98c: triangle store pins west and spare group b0_c3 at (139.0 13.75); final DEF 061cfe01e8eb; placed at 54.6% without spares; 1133 hold cells; SLVT 10.9%
layout_2l_2_2,release.rst,final,36.8,0,8.1,0,0,9022.9,55.7,43.1,5.8,derivative's release 2.2 layout at 3917e0a: final DEF 1338f97790b6; placed at 54.1% without spares; 701 hold cells; SLVT 9.9% of 62107
signoff_2_2_1ghz,release.rst,signoff,,,,,0,7770.7,,45.5,6.6,release 2.0 layout_2_2_c: signoff run signoff/foulard_dmm_1ghz.toml -j 4 --record at 5094216: SIGNOFF PASS 29 passed; IR VDD 1.72% VSS 2.03%; 69.235 mW; 73526 stock DRC markers; mutants 96.7/85.0
signoff_2_2_2l,release.rst,signoff,,,,,0,8897.6,,43.1,5.8,derivative layout_2l_2_2: signoff run signoff/foulard_dmm_2l.toml -j 4 --record at fa69027: SIGNOFF PASS 29 passed; IR VDD 1.28% VSS 1.29%; 66.617 mW; cluster 811 cycles (1.0138 of plan); mutants 96.7/90.0; 94879 stock DRC markers
signoff_2_2_900,release.rst,signoff,,,,,0,7770.7,,156.5,6.6,release 2.0 layout_2_2_c at 1.111 ns: signoff run signoff/foulard_dmm.toml -j 4 --record at 1bf35d0: SIGNOFF PASS 28 passed; IR VDD 1.59% VSS 1.88%; 64.347 mW
grid_final_2_2,release.rst,grid,,,,,,,,,,derivative full-load estimate on final DEF 1338f97790b6 (make grid-final with signoff_2_2_2l): 90.119 mW; VDD 1.78% VSS 1.80%
ci_2_2,release.rst,ci,,,,,,,,,,make ci in a fresh clone of 71fac90 with an empty HOME: 29 passed 0 failed in 676 s (1bf35d0: 29 passed in 824 s; fa69027: 28 passed and test-check-spares failed)
direction_2_3,release.rst,model,,,,,,,,,,direction precision with scripts/direction_figures.py at bd230f1: derived worst-case ED 7.684e-3 at heights from 8192 steps and shape 4 (2.920e-2 at the old 256 steps and shape 8); search of 6 x 100000 draws found 4.076e-3 within the new conditions (1.181e-2 within the old); case sets within the conditions 4.244e-4 worst and 1.484e-4 largest MED
layout_2_3_a,release.rst,groute,-51.4,,,,,,,,,release 2.0's design at f43bf81 on k = 247 (494 x 3705): stopped after global routing; worst hot_plan and plan_forward from the macro read data
layout_2_3_b,release.rst,final,24.6,0,8.0,0,0,,,,,release 2.0's design at b0d4b6c on k = 248 (496 x 3720): make check-spares failed at 20.13 um (band point b1_c2)
layout_2_3_c,release.rst,final,34.5,0,8.1,0,0,8988.2,56.5,41.6,6.9,release 2.0's release 2.3 layout at 7cd04bc: die 203.04 x 136.08 um (27630 um2); placed at 54.4% without spares; 626 hold cells; SLVT 12.6%
layout_2l_2_3_a,release.rst,final,18.2,0,8.0,0,0,,,,,derivative at b0d4b6c on k = 258 (516 x 3870): make check-spares failed at 20.65 um (grid point r1_c0)
layout_2l_2_3_b,release.rst,final,20.3,0,8.0,0,0,10175.7,56.2,28.0,6.7,derivative's release 2.3 layout at e71ddd8: die 211.14 x 141.48 um (29872 um2); placed at 54.5% without spares; 1000 hold cells; SLVT 11.1%
signoff_2_3_1ghz,release.rst,signoff,,,,,0,8863.6,,41.6,6.9,release 2.0 layout_2_3_c: signoff run signoff/foulard_dmm_1ghz.toml -j 4 --record: SIGNOFF FAIL 28 passed; failed: goals (die_area_um2 27630 of 27500); IR VDD 1.85% VSS 1.71%; 69.450 mW; mutants 96.7/85.0
signoff_2_3_900,release.rst,signoff,,,,,0,8863.6,,152.6,6.9,release 2.0 layout_2_3_c at 1.111 ns: signoff run signoff/foulard_dmm.toml -j 4 --record: SIGNOFF FAIL 27 passed; failed: goals; IR VDD 1.71% VSS 1.58%; 64.544 mW
signoff_2_3_2l,release.rst,signoff,,,,,0,10045.3,,28.0,6.7,derivative layout_2l_2_3_b: signoff run signoff/foulard_dmm_2l.toml -j 4 --record: SIGNOFF PASS 29 passed; IR VDD 1.33% VSS 1.32%; 66.924 mW; cluster 811 cycles; mutants 96.7/90.0
ci_2_3,release.rst,ci,,,,,,,,,,make ci in a fresh clone of b37cbdd with an empty HOME: 35 passed 0 failed in 689 s (fdf3dec: 34 passed and test-check-spares failed)
layout_2_4_a,release.rst,groute,24.5,,,,,,54.4,,,release 2.0's design at 81c70ce (12-entry queue) on k = 250 (500 x 3750): placed at 54.4% without spares; stopped after global routing
layout_2l_2_4_a,release.rst,groute,,,,,,,54.6,,,derivative at 81c70ce (12-entry queue) on k = 260 (520 x 3900): placed at 54.6% without spares; stopped after global routing; the queue was cut to 11 entries
layout_2_4_b,release.rst,final,39.1,0,8.2,0,0,9224.5,56.4,45.1,7.4,release 2.0's release 2.4 layout at 0d47822: die 204.66 x 137.16 um (28071 um2); placed at 54.3% without spares; global route +30.3 ps; 983 hold cells; SLVT 15.2%
layout_2l_2_4_b,release.rst,final,37.8,0,8.0,0,0,10392.4,56.1,44.2,5.9,derivative's release 2.4 layout at 0d47822: die 212.76 x 142.56 um (30331 um2); placed at 54.4% without spares; global route +25.1 ps; 1057 hold cells; SLVT 10.0%
signoff_2_4_1ghz,release.rst,signoff,,,,,0,9099.2,,45.1,7.4,release 2.0 layout_2_4_b at 395aad1: signoff run signoff/foulard_dmm_1ghz.toml -j 4 --record: SIGNOFF PASS 29 passed; die 28071 of 28200 um2; IR VDD 1.71% VSS 1.71%; 69.437 mW; mutants 96.7/90.0 (survivors 14 101 102)
signoff_2_4_900,release.rst,signoff,,,,,0,9099.2,,156.1,7.4,release 2.0 layout_2_4_b at 1.111 ns at 1457d32: signoff run signoff/foulard_dmm.toml -j 4 --record: SIGNOFF PASS 28 passed; die 28071 of 28200 um2; IR VDD 1.58% VSS 1.58%; 64.533 mW; mutants 96.7/90.0 (survivors 14 101 102)
signoff_2_4_2l,release.rst,signoff,,,,,0,10261.3,,44.2,5.9,derivative layout_2l_2_4_b at 395aad1: signoff run signoff/foulard_dmm_2l.toml -j 4 --record: SIGNOFF PASS 29 passed; die 30331 of 30500 um2; IR VDD 1.24% VSS 1.35%; 66.842 mW; cluster 811 cycles; mutants 96.7/90.0 (survivors 14 101 109)
ci_2_4,release.rst,ci,,,,,,,,,,make ci in a fresh clone of 1457d32 with an empty HOME: 37 passed 0 failed in 1040 s (beside a sign-off run on the same machine)
