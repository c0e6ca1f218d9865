run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
slice_synth_01,rrc_slice,0002ed9,synthesis,-28 (estimate),,,,,1086,52.2,slice_synth_01.rst
slice_place_00,rrc_slice,fba46f5,detailed placement and repair,+32.8,0,,,,,54.1,slice_place_01.rst
slice_place_00b,rrc_slice,fba46f5,detailed placement and repair,+36.8,0,,,,,54.1,slice_place_01.rst
slice_place_01,rrc_slice,0002ed9,global placement,+18.7,0,,0.099,,1295,54.2,slice_place_01.rst
slice_place_01,rrc_slice,0002ed9,detailed placement and repair,+19.3,0,+2.5 (ideal clocks),,,1295,54.2,slice_place_01.rst
slice_early_01,rrc_slice,0002ed9,early sign-off,,,,,,,,slice_early_01.rst
top_synth_01,rrc_top,2bfe5c8,synthesis,-75 (estimate),,,,,3130,,top_synth_01.rst
top_place_00a,rrc_top,1f2c3b1,detailed placement and repair,+36.9 (estimate),0,,0.097,,3983,84,top_place_01.rst
top_place_00b,rrc_top,1f2c3b1,detailed placement and repair,+41.4 (estimate),0,,0.100,,4017,88,top_place_01.rst
top_place_00c,rrc_top,1f2c3b1,detailed placement and repair,+56.0 (estimate),0,,0.099,,3980,86,top_place_01.rst
top_place_00d,rrc_top,2bfe5c8,detailed placement and repair,+61.0 (estimate),0,,0.100,,4042,87,top_place_01.rst
top_place_00e,rrc_top,2bfe5c8,detailed placement and repair,-19.5 (estimate),-41.7,,0.099,,4136,85,top_place_01.rst
top_place_00f,rrc_top,2bfe5c8,detailed placement and repair,+25.6 (estimate),0,,0.100,,4031,87,top_place_01.rst
top_place_01,rrc_top,1d6db1e,detailed placement and repair,+60.3 (estimate),0,,0.100,,4012,87,top_place_01.rst
top_early_01,rrc_top,1d6db1e,early sign-off,,,,,,,,top_early_01.rst
slice_route_01,rrc_slice,0002ed9,sign-off (routed),+20.5,0,+9.7,0,0,1392,54.6,slice_route_01.rst
slice_route_01b,rrc_slice,0002ed9,sign-off (routed),+24.4,0,+4.1,0,0,1430,54.8,slice_route_01.rst
slice_route_02,rrc_slice,0002ed9,sign-off timing (routed),+31.6,0,+10.5,0,0,,54.5,slice_route_02.rst
slice_signoff_00,rrc_slice,0002ed9,sign-off (routed),+31.6,0,+10.5,0,0,1380,54.5,slice_signoff_01.rst
slice_signoff_01,rrc_slice,0002ed9,sign-off (routed),+31.7,0,+10.5,0,0,1380,54.5,slice_signoff_01.rst
slice_checks_01,rrc_slice,0002ed9,own checks (insertion delay 267.7 ps and SLVT 0%),,,,,,,,slice_checks_01.rst
slice_signoff_02,rrc_slice,0002ed9,sign-off (routed) SIGNOFF PASS,+31.7,0,+10.5,0,0,1380,54.5,slice_signoff_02.rst
top_cts_00a,rrc_top,36330ce,clock tree (own trunk; one call of the tree builder),,,,,,,,top_cts_01.rst
top_cts_00b,rrc_top,36330ce,clock tree (two calls; LVT buffers; slices balanced),-4.4,,,,,,,top_cts_01.rst
top_cts_01,rrc_top,36330ce,clock tree and repair (clock gate copies; chains by gate),+9.6,0,+10.0,,,4347,88,top_cts_01.rst
top_grt_00a,rrc_top,36330ce,global route and repair (crosstalk buffers at the slices),,,,1233,,,88,top_route_01.rst
top_grt_00b,rrc_top,36330ce,global route and repair (pins spread over the south edge),+18.7,0,,1008,,,88,top_route_01.rst
top_route_01,rrc_top,36330ce,detailed route and sign-off timing,+16.9,0,+9.3,42,0,4349,88,top_route_01.rst
top_route_02,rrc_top,36330ce,detailed route (slice hand-off),+12.6,0,,56,0,4369,88,top_route_01.rst
function_02a,rrc_slice,b3a0705,mutants before the short core resets (all 29 of 30; control 16 of 20),,,,,,,,function_02.rst
function_02b,rrc_slice,b3a0705,mutants with the short core resets (all 29 of 30; control 17 of 20),,,,,,,,function_02.rst
function_02c,rrc_top,b3a0705,mutants before the short core resets (all 28 of 30; control 20 of 20),,,,,,,,function_02.rst
function_02d,rrc_top,b3a0705,function checks (lines and branches 100%; all 28 of 30; control 20 of 20),,,,,,,,function_02.rst
slice_route_02b,rrc_slice,b3a0705,rebuild from a clean build folder (flow of 30fb71d),+31.7,0,+10.5,0,0,1380,54.5,top_signoff_02.rst
top_route_03,rrc_top,b3a0705,detailed route (flow of 30fb71d),+47.6,0,+4.4,84,0,4415,88,top_signoff_02.rst
top_signoff_02,rrc_top,b3a0705,sign-off FAIL (27 passed; IR 6.28% and 4.29%; M4.W.3 9002),+47.6,0,+4.4,,9002,4415,88,top_signoff_02.rst
slice_route_03,rrc_slice,b3a0705,route with cmb_ -min -20 ps and cut supply pins in the abstract,+31.1,0,+10.4,0,0,1381,54.5,slice_signoff_03.rst
slice_signoff_03,rrc_slice,b3a0705,sign-off SIGNOFF PASS (IR 0.55% and 0.52% at the crossings),+31.1,0,+10.4,0,0,1381,54.5,slice_signoff_03.rst
top_route_04,rrc_top,b3a0705,detailed route (hold margin 20 ps; slice of slice_route_03),+23.1,0,+11.0,64,0,4386,88,top_signoff_02.rst
top_signoff_03,rrc_top,b3a0705,sign-off FAIL (28 passed; IR 0.75% and 1.27%; M4.W.3 8742),+23.1,0,+11.0,,8742,4386,88,top_signoff_02.rst
own_checks_02,both,b3a0705,own checks on the routed levels (flat +24.8 ps setup and +6.9 ps hold; skew 48.9 ps),+24.8,0,+6.9,,,,,own_checks_02.rst
slice_signoff_04,rrc_slice,b3a0705,sign-off SIGNOFF PASS recorded in runs/signoff.csv,+31.1,0,+10.4,0,0,1381,54.5,slice_signoff_03.rst
top_signoff_04,rrc_top,b3a0705,sign-off SIGNOFF OPEN recorded in runs/signoff.csv (28 passed; drc open as a tool row),+23.1,0,+11.0,,8742,4386,88,top_signoff_02.rst
slice_signoff_05,rrc_slice,b3a0705,sign-off SIGNOFF PASS with all eleven bench runs in its checks; recorded,+31.1,0,+10.4,0,0,1381,54.5,slice_signoff_03.rst
top_signoff_05,rrc_top,b3a0705,sign-off SIGNOFF OPEN on the slice of slice_signoff_05 (28 passed; drc open as a tool row); recorded,+23.1,0,+11.0,,8742,4386,88,top_signoff_02.rst
make_signoff_01,both,b3a0705,make signoff from a clean checkout of 2cec824's flow (17.6 min on 12 threads; both final DEFs equal to slice_route_03 and top_route_04; slice PASS; top OPEN on drc; own checks pass),+23.1,0,+11.0,,8742,4386,88,top_signoff_02.rst
function_03a,rrc_top,b3a0705,mutants before the both-reset cases (all 28 of 30; control 20 of 20; survivor 13 alive),,,,,,,,function_03.rst
function_03b,rrc_top,b3a0705,function checks with the both-reset cases (lines and branches 100%; all 28 of 30; control 20 of 20; survivor 13 alive),,,,,,,,function_03.rst
function_03c,rrc_slice,b3a0705,slice checks with the both-reset cases (lines and branches 100%; all 29 of 30; control 17 of 20),,,,,,,,function_03.rst
top_route_05,rrc_top,3051fcd,detailed route after the toggle-clear fix (slice of slice_route_03),,,,11,0,,88,top_signoff_07.rst
slice_signoff_06,rrc_slice,3051fcd,sign-off SIGNOFF PASS with the overlap cases in the bench; recorded,+31.1,0,+10.4,0,0,1381,54.5,top_signoff_07.rst
top_signoff_06,rrc_top,3051fcd,sign-off stopped during drc after flat budgets showed cmb_ 1.8 ps over its -max (slack and IR passed),,,,,,,88,top_signoff_07.rst
slice_route_04,rrc_slice,3051fcd,route with cmb_ -max 580 ps and -min -35 ps,+38.0,0,+11.4,0,0,1378,54.5,top_signoff_07.rst
slice_signoff_07,rrc_slice,3051fcd,sign-off SIGNOFF PASS; recorded,+38.0,0,+11.4,0,0,1378,54.5,top_signoff_07.rst
top_route_06,rrc_top,3051fcd,detailed route on the slice of slice_route_04,+41.2,0,+15.0,73,0,4397,88,top_signoff_07.rst
top_signoff_07,rrc_top,3051fcd,sign-off SIGNOFF OPEN (28 passed; drc open as a tool row; M4.W.3 9002); recorded,+41.2,0,+15.0,,9002,4397,88,top_signoff_07.rst
own_checks_03,both,3051fcd,own checks on top_route_06 (flat +33.3 ps setup and +3.7 ps hold; skew 34.9 ps; insertion 382.4 ps),+33.3,0,+3.7,,,,,top_signoff_07.rst
make_signoff_02,both,3051fcd,make signoff from a clean checkout (20.7 min on 14 threads; both final DEFs equal to slice_route_04 and top_route_06; slice PASS; top OPEN on drc; own checks pass),+41.2,0,+15.0,,9002,4397,88,top_signoff_07.rst
function_04a,rrc_top,3051fcd,mutants with random starts and four-state trials on the survivors (all 28 of 30; control 20 of 20; 13 and 24 survive),,,,,,,,function_04.rst
function_04b,rrc_slice,3051fcd,mutants with the prior and reset probes (all 29 of 30; control 17 of 20; 12 101 109 110 survive),,,,,,,,function_04.rst
model_timing_01,both,3051fcd,slice views as built against flat timing on top_route_06 (largest optimism 5.5 ps; FAIL at 5 ps),,,,,,,,timing_model_01.rst
model_timing_02,both,3051fcd,slice views on sign-off's extraction against flat timing on top_route_06 (largest optimism 2.1 ps),,,,,,,,timing_model_01.rst
make_signoff_03,both,3051fcd,make signoff of commit 74f3097 from a clean clone on the new limits (both DEFs equal to slice_route_04 and top_route_06; goals met; slice PASS; top OPEN on drc; own checks pass),+41.2,0,+15.0,,9002,4397,87,top_signoff_09.rst
slice_signoff_08,rrc_slice,3051fcd,sign-off SIGNOFF PASS on the new limits (die 18745 of 18850 um2; 7577 of 22800 cells),+38.0,0,+11.4,0,0,1378,65,top_signoff_09.rst
top_signoff_08,rrc_top,3051fcd,sign-off SIGNOFF OPEN on the new limits (28 passed; drc open as a tool row; die 93568 of 94000 um2),+41.2,0,+15.0,,9002,4397,87,top_signoff_09.rst
own_checks_04,both,3051fcd,own checks of make_signoff_03 (flat +33.3 ps setup and +3.7 ps hold),+33.3,0,+3.7,,,,,top_signoff_09.rst
make_signoff_04,both,3051fcd,make signoff of commit a0610db from a clean clone with the views on sign-off's extraction (21.3 min on 10 threads; slice DEF equal to slice_route_04; top routed again),+44.9,0,+14.3,,9002,4395,87,top_signoff_09.rst
top_route_07,rrc_top,3051fcd,detailed route on the slice views from sign-off's extraction,,,,,0,4395,87,top_signoff_09.rst
slice_signoff_09,rrc_slice,3051fcd,sign-off SIGNOFF PASS,+38.0,0,+11.4,0,0,1378,65,top_signoff_09.rst
top_signoff_09,rrc_top,3051fcd,sign-off SIGNOFF OPEN (28 passed; drc open as a tool row; all 9002 markers on SRAM pins by make check-drc-markers),+44.9,0,+14.3,,9002,4395,87,top_signoff_09.rst
own_checks_05,both,3051fcd,own checks of make_signoff_04 (flat +33.3 ps setup and +8.1 ps hold; skew 32.9 ps; insertion 380.3 ps),+33.3,0,+8.1,,,,,top_signoff_09.rst
model_timing_05,both,3051fcd,slice views against flat timing on slice_route_04 and top_route_07 (largest optimism 2.7 ps),,,,,,,,timing_model_01.rst
drc_seed_02,rrc_top,3051fcd,sign-off drc with seed 2 on top_route_07 (8949 markers of M4.W.3; all on SRAM M4 pins by make check-drc-markers),,,,,8949,,,release_1_0.rst
slice_drc_seed_02,rrc_slice,3051fcd,sign-off drc with seed 2 on slice_route_04 (pass; 40 of 198 windows),,,,,0,,,release_1_0.rst
slice_drc_seed_03,rrc_slice,3051fcd,sign-off drc with seed 3 on slice_route_04 (pass; 40 of 198 windows),,,,,0,,,release_1_0.rst
make_signoff_05,both,3051fcd,release 1.0: make signoff of commit cdf4d9a from a clean clone (35.3 min on 12 threads beside two drc runs; both DEFs equal to slice_route_04 and top_route_07),+44.9,0,+14.3,,9002,4395,87,release_1_0.rst
slice_signoff_10,rrc_slice,3051fcd,release 1.0 sign-off SIGNOFF PASS (29 passed; lock passed; goal 18745 of 18850 um2),+38.0,0,+11.4,0,0,1378,65,release_1_0.rst
top_signoff_10,rrc_top,3051fcd,release 1.0 sign-off SIGNOFF OPEN (29 passed; drc open as a tool row; goal 93568 of 94000 um2),+44.9,0,+14.3,,9002,4395,87,release_1_0.rst
own_checks_06,both,3051fcd,release 1.0 own checks (flat +33.3 ps setup and +8.1 ps hold; views 2.7 ps; drc markers 9002 on SRAM pins; all pass),+33.3,0,+8.1,,,,,release_1_0.rst
slice_release_10,rrc_slice,3051fcd,release 1.0 run with the release bars: SIGNOFF PASS (5.2 min),+38.0,0,+11.4,0,0,1378,65,release_1_0.rst
top_release_10,rrc_top,3051fcd,release 1.0 run with the release bars: SIGNOFF FAIL on the open drc row alone (16.9 min),+44.9,0,+14.3,,9002,4395,87,release_1_0.rst
slice_record_10,rrc_slice,3051fcd,release 1.0 sign-off with --record: SIGNOFF PASS; runs/signoff.csv renewed,+38.0,0,+11.4,0,0,1378,65,release_1_0.rst
top_record_10,rrc_top,3051fcd,release 1.0 sign-off with --record: SIGNOFF OPEN on drc alone; runs/signoff.csv renewed,+44.9,0,+14.3,,9002,4395,87,release_1_0.rst
drc_seed_03,rrc_top,3051fcd,sign-off drc with seed 3 on top_route_07 (8564 markers of M4.W.3; all on SRAM M4 pins by make check-drc-markers),,,,,8564,,,release_1_0.rst
drc_seed_04,rrc_top,3051fcd,sign-off drc with seed 4 on top_route_07 (9336 markers of M4.W.3; all on SRAM M4 pins by make check-drc-markers),,,,,9336,,,release_1_0.rst
make_signoff_06,both,3051fcd,make signoff of commit 3c04db7 from a clean clone with 72 nm SRAM pads (26.7 min on 12 threads; own checks stopped at the old drc marker check's bad inputs),+28.4,0,+11.8,,0,4377,87,sram_pads_01.rst
slice_signoff_11,rrc_slice,3051fcd,sign-off with 72 nm SRAM pads: SIGNOFF PASS (drop 0.552/0.521%; stock drc markers in the same rules less M4.S.4),+28.2,0,+6.1,0,0,1404,65,sram_pads_01.rst
top_signoff_11,rrc_top,3051fcd,sign-off on the slice with 72 nm SRAM pads: SIGNOFF PASS (drc passes with seed 1; the pending row was still listed),+28.4,0,+11.8,,0,4377,87,sram_pads_01.rst
own_checks_07,both,3051fcd,own checks of make_signoff_06 (flat +21.9 ps setup and +1.0 ps hold; views 1.8 ps; stopped at check-drc-markers-bad with no markers left),+21.9,0,+1.0,,,,,sram_pads_01.rst
drc_seed_05,rrc_top,3051fcd,sign-off drc with seed 2 on top_signoff_11 (pass; 192 of 960 windows),,,,,0,,,sram_pads_01.rst
drc_seed_06,rrc_top,3051fcd,sign-off drc with seed 3 on top_signoff_11 (pass; 192 of 960 windows),,,,,0,,,sram_pads_01.rst
drc_seed_07,rrc_top,3051fcd,sign-off drc with seed 4 on top_signoff_11 (pass; 192 of 960 windows; 401 distinct windows in seeds 1 to 4),,,,,0,,,sram_pads_01.rst
make_signoff_07,both,3051fcd,release 1.1: make signoff of commit ade3ec2 from a clean clone (22.8 min on 12 threads; both DEFs equal to make_signoff_06),+28.4,0,+11.8,,0,4377,87,release_1_1.rst
slice_signoff_12,rrc_slice,3051fcd,release 1.1 sign-off SIGNOFF PASS (29 passed; lock passed; goal 18745 of 18850 um2),+28.2,0,+6.1,0,0,1404,65,release_1_1.rst
top_signoff_12,rrc_top,3051fcd,release 1.1 sign-off SIGNOFF PASS (30 passed; lock passed; goal 93568 of 94000 um2),+28.4,0,+11.8,,0,4377,87,release_1_1.rst
own_checks_08,both,3051fcd,release 1.1 own checks (flat +21.9 ps setup and +1.0 ps hold; views 1.8 ps; SRAM pad check fails on the old grid as required; all pass),+21.9,0,+1.0,,,,,release_1_1.rst
slice_release_12,rrc_slice,3051fcd,release 1.1 run with the release bars: SIGNOFF PASS (7.8 min),+28.2,0,+6.1,0,0,1404,65,release_1_1.rst
top_release_12,rrc_top,3051fcd,release 1.1 run with the release bars: SIGNOFF PASS (13.2 min),+28.4,0,+11.8,,0,4377,87,release_1_1.rst
slice_record_12,rrc_slice,3051fcd,release 1.1 sign-off with --record: SIGNOFF PASS; runs/signoff.csv renewed,+28.2,0,+6.1,0,0,1404,65,release_1_1.rst
make_signoff_08,both,3051fcd,release 1.1 rebuilt: make signoff of commit ade3ec2 again from an empty build folder after the first was lost (19.7 min on 12 threads; both DEFs equal to make_signoff_07),+28.4,0,+11.8,,0,4377,87,release_1_1.rst
slice_signoff_13,rrc_slice,3051fcd,release 1.1 rebuilt: SIGNOFF PASS (29 passed; same figures as slice_signoff_12),+28.2,0,+6.1,0,0,1404,65,release_1_1.rst
top_signoff_13,rrc_top,3051fcd,release 1.1 rebuilt: SIGNOFF PASS (30 passed; drc 768 s; same figures as top_signoff_12),+28.4,0,+11.8,,0,4377,87,release_1_1.rst
own_checks_09,both,3051fcd,own checks of make_signoff_08 (flat +21.9 ps setup and +1.0 ps hold; all pass),+21.9,0,+1.0,,,,,release_1_1.rst
top_record_12,rrc_top,3051fcd,release 1.1 sign-off with --record on the build of make_signoff_08: SIGNOFF PASS (16.1 min); runs/signoff.csv renewed,+28.4,0,+11.8,,0,4377,87,release_1_1.rst
ci_01,both,3051fcd,.ci/run on a clean clone of commit dc80a84 with CI=true and an empty HOME: pass (5.4 min),,,,,,,,release_1_1.rst
slice_drc_seed_04,rrc_slice,3051fcd,"sign-off drc with seed 2 on slice_signoff_13 (pass; 40 of 198 windows, 17 new; 21812 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_05,rrc_slice,3051fcd,"sign-off drc with seed 3 on slice_signoff_13 (pass; 40 of 198 windows, 13 new; 21006 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_06,rrc_slice,3051fcd,"sign-off drc with seed 4 on slice_signoff_13 (pass; 40 of 198 windows, 10 new; 21150 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_07,rrc_slice,3051fcd,"sign-off drc with seed 5 on slice_signoff_13 (pass; 40 of 198 windows, 8 new; 20650 stock markers in 11 rules, one of them M4.S.4)",,,,,0,,,release_1_1.rst
slice_drc_seed_08,rrc_slice,3051fcd,"sign-off drc with seed 6 on slice_signoff_13 (pass; 40 of 198 windows, 10 new; 22017 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_09,rrc_slice,3051fcd,"sign-off drc with seed 7 on slice_signoff_13 (pass; 40 of 198 windows, 9 new; 21245 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_10,rrc_slice,3051fcd,"sign-off drc with seed 8 on slice_signoff_13 (pass; 40 of 198 windows, 6 new; 21955 stock markers)",,,,,0,,,release_1_1.rst
slice_drc_seed_11,rrc_slice,3051fcd,"sign-off drc with seed 9 on slice_signoff_13 (pass; 40 of 198 windows, 4 new; 21262 stock markers in 11 rules, one of them M4.S.4; 117 distinct windows in seeds 1 to 9)",,,,,0,,,release_1_1.rst
drc_seed_08,rrc_top,3051fcd,"sign-off drc with seed 2 on top_signoff_13 (pass; 192 of 960 windows, 87 new)",,,,,0,,,release_1_1.rst
drc_seed_09,rrc_top,3051fcd,"sign-off drc with seed 3 on top_signoff_13 (pass; 192 of 960 windows, 67 new)",,,,,0,,,release_1_1.rst
drc_seed_10,rrc_top,3051fcd,"sign-off drc with seed 4 on top_signoff_13 (pass; 192 of 960 windows, 55 new)",,,,,0,,,release_1_1.rst
drc_seed_11,rrc_top,3051fcd,"sign-off drc with seed 5 on top_signoff_13 (pass; 192 of 960 windows, 47 new)",,,,,0,,,release_1_1.rst
drc_seed_12,rrc_top,3051fcd,"sign-off drc with seed 6 on top_signoff_13 (pass; 192 of 960 windows, 51 new)",,,,,0,,,release_1_1.rst
drc_seed_13,rrc_top,3051fcd,"sign-off drc with seed 7 on top_signoff_13 (pass; 192 of 960 windows, 41 new)",,,,,0,,,release_1_1.rst
drc_seed_14,rrc_top,3051fcd,"sign-off drc with seed 8 on top_signoff_13 (pass; 192 of 960 windows, 30 new; 570 distinct windows in seeds 1 to 8)",,,,,0,,,release_1_1.rst
ci_02,both,3051fcd,.ci/run on a clean clone of commit d002731 with CI=true and an empty HOME: pass (4.0 min on an idle machine),,,,,,,,release_1_1.rst
flat_hold_path,both,3051fcd,flat timing func FF on the release 1.1 build with the path reported in full (scan_in[19] hold +1.0 ps; reference 204.4 ps inside u_slice3),,,+1.0,,,,,flat_hold_01.rst
flat_hold_signoff_ref,both,3051fcd,probe: flat timing func FF with sign-off's clk reference pin (hold +11.8 ps; reference 215.2 ps),,,+11.8,,,,,flat_hold_01.rst
flat_hold_no_sram_ref,both,3051fcd,probe: flat timing func FF with the SRAM clock pins left out of the mean (hold +4.4 ps; reference 207.8 ps),,,+4.4,,,,,flat_hold_01.rst
gate_s1_clips,rrc_top,3051fcd,the platform's drc deck on clips of the release 1.1 GDS around the 33 GATE.S.1 markers (33 as released; 0 with the three short gate ends drawn down by 1.5 nm),,,,,33,,,gate_s1_01.rst
ir_worst_13,rrc_top,3051fcd,worst drop points per rail from top_signoff_13 (VDD 0.96% and VSS 1.86% at clkbuf_0_clk_registers5083),,,,,,,,ir_drop_01.rst
spares_trial_01,both,3051fcd,spare stage on copies of release 1.1's global placements: farthest cell first (slice 15 clusters at 28 um; top 28 at 25 um) against most cells first (slice 12; top 28),,,,,,,,spares_01.rst
slice_build_14,rrc_slice,3051fcd,first build with spare clusters (12 clusters and 192 cells; farthest logic cell 26.8 um at placement),+16.1 (tree),,,0,0,,,spares_01.rst
top_build_14,rrc_top,3051fcd,first build with spare clusters (28 clusters and 448 cells; farthest 18.9 um; 442 cells in the keep-out),+6.5 (tree),,,60,0,,,spares_01.rst
slice_signoff_14,rrc_slice,3051fcd,sign-off of slice_build_14 (pass),+33.0,,+10.2,,0,1408.5,,spares_01.rst
top_signoff_14,rrc_top,3051fcd,sign-off of top_build_14 (pass),+34.6,,+13.2,,0,4446.3,,spares_01.rst
own_checks_10,both,3051fcd,own checks of the first build with spares (flat hold -0.7 ps at FF on dec_app_data[0]: fail; the rest not reached),+26.9,,-0.7,,,,,spares_01.rst
input_hold_trial_01,rrc_top,3051fcd,top from the tree on with a hold margin of 30 ps on every path (9262 hold buffers; flat hold +9.5 ps on the router's parasitics),+26.9,,+9.5,34,0,,,spares_01.rst
input_hold_trial_02,rrc_top,3051fcd,top from the tree on with 15 ps more hold on the clk inputs (3319 hold buffers; flat hold +10.3 ps on the router's parasitics),+7.4,,+10.3,50,0,,,spares_01.rst
make_signoff_09,both,3051fcd,make signoff of a clean clone of cd171a1: slice pass; top fail on record only (cell area and wire length +2.4%); model timing 5.9 ps optimistic on u_slice3/scan_out[2],+26.7,,+18.0,,0,4481.0,,spares_01.rst
input_hold_trial_03,rrc_top,3051fcd,top from the tree on with the balance at 193 ps (3065 hold buffers; skew 43.7 ps on the router's parasitics),+26.9,,+10.3,62,0,,,spares_01.rst
top_record_13a,rrc_top,3051fcd,record run of input_hold_trial_03 against another build's slice report (fail on levels; figures not kept; its parasitics gave flat +26.9/+10.3 ps and skew 39.3 ps),+38.4,,+17.0,,0,4453.1,,spares_01.rst
slice_record_13,rrc_slice,3051fcd,record run on a build of 4618739 (pass; renews runs/signoff.csv),+33.0,,+10.2,,0,1408.5,,release_1_2.rst
top_record_13,rrc_top,3051fcd,record run on a build of 4618739 (pass; renews runs/signoff.csv),+38.4,,+17.0,,0,4453.1,,release_1_2.rst
make_signoff_10,both,3051fcd,make signoff of a clean clone of 3f47e45 (release 1.2): both levels SIGNOFF PASS and every own check passed (1290 s),,,,,0,,,release_1_2.rst
slice_signoff_15,rrc_slice,3051fcd,release 1.2 sign-off SIGNOFF PASS (29 passed; lock passed; goal 18745 of 18850 um2),+33.0,0,+10.2,0,0,1409,65,release_1_2.rst
top_signoff_15,rrc_top,3051fcd,release 1.2 sign-off SIGNOFF PASS (30 passed; lock passed; goal 93568 of 94000 um2),+38.4,0,+17.0,,0,4453,87,release_1_2.rst
own_checks_11,both,3051fcd,own checks in make_signoff_10 (pass; flat +26.9 ps setup and +10.3 ps hold; spares pass and five bad cases fail as they must),+26.9,,+10.3,,,,,release_1_2.rst
slice_release_13,rrc_slice,3051fcd,signoff --release of release 1.2 (pass),+33.0,,+10.2,,0,1408.5,,release_1_2.rst
top_release_13,rrc_top,3051fcd,signoff --release of release 1.2 (pass),+38.4,,+17.0,,0,4453.1,,release_1_2.rst
slice_record_14,rrc_slice,3051fcd,signoff --record of release 1.2 (pass; runs/signoff.csv unchanged),+33.0,,+10.2,,0,1408.5,,release_1_2.rst
top_record_14,rrc_top,3051fcd,signoff --record of release 1.2 (pass; runs/signoff.csv unchanged),+38.4,,+17.0,,0,4453.1,,release_1_2.rst
latency_bad_01,rrc_slice,3051fcd,clock latency check on a copy of the release 1.2 slice DEF with spare_00_12 renamed (fails as it must: unclocked_flop/CLK has no clock arrival),,,,,,,,release_1_2.rst
drc_seed_15,rrc_top,3051fcd,"sign-off drc with seed 2 on release 1.2 (pass; 192 of 960 windows, 93 new)",,,,,0,,,release_1_2.rst
drc_seed_16,rrc_top,3051fcd,"sign-off drc with seed 3 on release 1.2 (pass; 192 of 960 windows, 74 new)",,,,,0,,,release_1_2.rst
drc_seed_17,rrc_top,3051fcd,"sign-off drc with seed 4 on release 1.2 (pass; 192 of 960 windows, 56 new; 415 distinct windows in seeds 1 to 4)",,,,,0,,,release_1_2.rst
slice_drc_seed_12,rrc_slice,3051fcd,"sign-off drc with seed 2 on release 1.2 (pass; 40 of 198 windows, 17 new)",,,,,0,,,release_1_2.rst
slice_drc_seed_13,rrc_slice,3051fcd,"sign-off drc with seed 3 on release 1.2 (pass; 40 of 198 windows, 14 new)",,,,,0,,,release_1_2.rst
slice_drc_seed_14,rrc_slice,3051fcd,"sign-off drc with seed 4 on release 1.2 (pass; 40 of 198 windows, 10 new; 81 distinct windows in seeds 1 to 4)",,,,,0,,,release_1_2.rst
ci_03,both,3051fcd,.ci/run on a clean clone of commit 4c0ff86 with CI=true and an empty HOME: fail after 301 s (the survivors' source copy lacked flow/spares.mk),,,,,,,,release_1_2.rst
ci_04,both,3051fcd,.ci/run on a clean clone of commit 81cdeb0 with CI=true and an empty HOME: pass (5.1 min on an idle machine),,,,,,,,release_1_2.rst
make_signoff_14,both,3051fcd,"make signoff THREADS=8 on commit a7912fa (build of f7141d6) from an empty build folder: both levels SIGNOFF PASS; flat setup +24.8 ps SS, flat hold +11.3 ps FF; make model-timing-top failed (det_llr_ hold +7.4 ps at SS, +6.0 ps at TT, limit 5 ps), later checks not run",,,11.3,,,4424,,view_timing_02.rst
make_signoff_15,both,3051fcd,"make signoff THREADS=8 on commit 1c70441 in the project's folder: stopped with the session, no result",,,,,,,,view_timing_02.rst
make_signoff_16,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 1c70441 (input port cells beside their pins) from an empty build folder: rrc_slice SIGNOFF PASS; rrc_top SIGNOFF FAIL on setup (det_prior_ready to the prior skid clock gates) and record; 3,160 HB cells; own checks not run",-9.4,-19.3,10.3,,0,4458.6,,view_timing_02.rst
setup_margin_01,rrc_top,3051fcd,"make setup-margin on the build of make_signoff_16: det_prior_ready paths lose up to 17.8 ps from the trial routes to the extraction, every other class gains",,,,,,,,view_timing_02.rst
top_try_01,rrc_top,3051fcd,"top of make_signoff_16 built again with SETUP_SLACK_MARGIN = 18 (trial, not committed): 3,187 HB cells",,,,,,,,view_timing_02.rst
slack_02,rrc_top,3051fcd,"signoff run --only slack on top_try_01: pass",31.1,,5.0,,,,,view_timing_02.rst
setup_margin_02,rrc_top,3051fcd,"make setup-margin on top_try_01: no class loses near the 18 ps margin",,,,,,,,view_timing_02.rst
hold_classes_t01,rrc_top,3051fcd,"make hold-classes on top_try_01: top register paths 276, pri_ outputs 369, scan shift 601, decoder inputs 935 HB cells",,,,,,,,view_timing_02.rst
budgets_r12,rrc_top,3051fcd,"release 1.2 built again from a clone of 3f47e45 (make route-top THREADS=12), sign-off's extraction (signoff run --only parasitics) and make budgets-top: the budgets' coverage of release 1.2 per group and copy, equal to own_checks_11 where both report",,,,,,,,release_1_3.rst
make_signoff_17,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 401380b (no port cells, det_llr_ view hold listed against a 10 ps bound) from an empty build folder: both levels SIGNOFF PASS, every own check passed, 4 listed misses of the top's views (+7.4 ps SS, +6.0 ps TT); 2,667 HB cells; 30 minutes",29.1,0,11.8,,0,4424.0,,view_timing_02.rst
bound_bad_01,rrc_top,3051fcd,"the top's view comparison of make_signoff_17 with the det_llr_ bound at 6 ps: fails as it must",,,,,,,,view_timing_02.rst
make_signoff_18,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 44df075 (det_llr_ port cells moved after global placement) from an empty build folder: both levels SIGNOFF PASS, every own check passed, det_llr_ view hold within 0.2 ps; 2,960 HB cells; 31 minutes",32.8,0,13.4,,0,4463.7,,view_timing_02.rst
top_try_02,rrc_top,3051fcd,"top of make_signoff_17 built again with the det_llr_ port cells moved after the clock tree (commit 362bdcc's flow): 2,784 HB cells, det_llr_ view hold within 0.2 ps, sign-off slack pass (+19.7 ps setup, +11.7 ps hold)",19.7,,11.7,,,,,view_timing_02.rst
make_signoff_19,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 362bdcc (det_llr_ port cells moved after the clock tree) from an empty build folder: rrc_slice SIGNOFF PASS; rrc_top SIGNOFF FAIL on record alone (setup +19.7 ps against the recorded +38.4 ps of release 1.2, within 17.8 ps); own checks not run; layouts byte for byte those of top_try_02; 27 minutes",19.7,0,11.7,,0,4431.8,,release_1_3.rst
own_checks_15,both,3051fcd,"make own-checks on the build of make_signoff_19: every check passed",16.9,,11.3,,,,,release_1_3.rst
slice_record_15,rrc_slice,3051fcd,"signoff run --record on the build of make_signoff_19: SIGNOFF PASS, runs/signoff.csv renewed",34.1,,7.9,,0,1391.3,,release_1_3.rst
top_record_15,rrc_top,3051fcd,"signoff run --record on the build of make_signoff_19: SIGNOFF PASS, runs/signoff.csv renewed",19.7,,11.7,,0,4431.8,,release_1_3.rst
hold_classes_r13,rrc_top,3051fcd,"make hold-classes on the build of make_signoff_19: 2,784 HB cells by class",,,,,,,,release_1_3.rst
ci_05,both,3051fcd,.ci/run on a clean clone of commit 1e5430d with CI=true and an empty HOME: pass (4.6 min),,,,,,,,release_1_3.rst
ci_06,both,3051fcd,".ci/run on a clean clone of commit 26bbf81 with CI=true and an empty HOME, beside the release runs: pass (276 s)",,,,,,,,release_1_3.rst
make_signoff_20,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 26bbf81 (release 1.3) from an empty build folder: both levels SIGNOFF PASS, every own check passed; DEFs byte for byte those of make_signoff_19; 27.6 minutes",19.7,0,11.7,,0,4431.8,,release_1_3.rst
slice_signoff_16,rrc_slice,3051fcd,"sign-off in make_signoff_20: SIGNOFF PASS, 29 passed",34.1,0,7.9,,0,1391.3,,release_1_3.rst
top_signoff_16,rrc_top,3051fcd,"sign-off in make_signoff_20: SIGNOFF PASS, 30 passed",19.7,0,11.7,,0,4431.8,,release_1_3.rst
own_checks_16,both,3051fcd,"own checks of make_signoff_20: every check passed; flat setup +16.9 ps SS, flat hold +11.3 ps FF, skew 31.8 ps SS, slice copies within 6.4 ps of the top's registers",16.9,,11.3,,,,,release_1_3.rst
slvt_top_01,rrc_top,3051fcd,"scripts/check_vt_share.py on the top's routed DEF of make_signoff_20: SL 0.0%",,,,,,,,release_1_3.rst
handoff_release_1_3,both,3051fcd,"make handoff THREADS=8 HANDOFF_RUN=release_1_3 after make_signoff_20: 36 files, manifest names 26bbf81 and both levels' PASS",,,,,,,,release_1_3.rst
slice_release_14,rrc_slice,3051fcd,"signoff run --release on make_signoff_20's build: SIGNOFF PASS, 29 passed (8.5 min)",34.1,0,7.9,,0,1391.3,,release_1_3.rst
top_release_14,rrc_top,3051fcd,"signoff run --release on make_signoff_20's build: SIGNOFF PASS, 30 passed (15.4 min)",19.7,0,11.7,,0,4431.8,,release_1_3.rst
slice_record_16,rrc_slice,3051fcd,"signoff run --record on make_signoff_20's build: SIGNOFF PASS, runs/signoff.csv unchanged",34.1,0,7.9,,0,1391.3,,release_1_3.rst
top_record_16,rrc_top,3051fcd,"signoff run --record on make_signoff_20's build: SIGNOFF PASS, runs/signoff.csv unchanged (15.6 min)",19.7,0,11.7,,0,4431.8,,release_1_3.rst
ci_07,both,3051fcd,".ci/run on a clean clone of commit 7a5d61a (release 1.3 documents) with CI=true and an empty HOME: pass (294 s)",,,,,,,,release_1_3.rst
flat_tt_01,both,3051fcd,"make flat-timing with TT added, on the build of make_signoff_20: pass; func TT setup +117.9 ps, hold +18.0 ps",117.9,,18.0,,,,,release_1_3.rst
drc_seed_18,rrc_top,3051fcd,"sign-off drc with seed 2 on release 1.3 (pass; 192 of 960 windows, 98 new)",,,,,0,,,release_1_3.rst
drc_seed_19,rrc_top,3051fcd,"sign-off drc with seed 3 on release 1.3 (pass; 192 of 960 windows, 73 new)",,,,,0,,,release_1_3.rst
drc_seed_20,rrc_top,3051fcd,"sign-off drc with seed 4 on release 1.3 (pass; 192 of 960 windows, 57 new; 420 distinct windows in seeds 1 to 4)",,,,,0,,,release_1_3.rst
slice_drc_seed_15,rrc_slice,3051fcd,"sign-off drc with seed 2 on release 1.3 (pass; 40 of 198 windows, 17 new)",,,,,0,,,release_1_3.rst
slice_drc_seed_16,rrc_slice,3051fcd,"sign-off drc with seed 3 on release 1.3 (pass; 40 of 198 windows, 14 new)",,,,,0,,,release_1_3.rst
slice_drc_seed_17,rrc_slice,3051fcd,"sign-off drc with seed 4 on release 1.3 (pass; 40 of 198 windows, 10 new; 81 distinct windows in seeds 1 to 4)",,,,,0,,,release_1_3.rst
ci_08,both,3051fcd,".ci/run on a clean clone of commit b01ae04 with CI=true and an empty HOME: pass (270 s)",,,,,,,,release_1_3.rst
route_correlation_01,rrc_top,3051fcd,"make route-correlation on release 1.3 with the platform's layer values: trial routes 361,522 um from gcell centre to centre against 362,161 um routed (0.998); estimate over extraction 1.102 (signal C) 1.073 (signal R) 1.309 (clock C)",,,,,,,,release_1_4.rst
hold_margin_03,rrc_top,3051fcd,"make hold-margin on release 1.3 with the class table, window 60 ps: decoder inputs read +11.2 ps optimistic on average on the routes",,,,,,,,release_1_4.rst
setup_margin_03,rrc_top,3051fcd,"make setup-margin on release 1.3 with the class table: routes 14.0 ps pessimistic on average, +8.7 ps optimistic at most",,,,,,,,release_1_4.rst
input_branch_01,rrc_top,3051fcd,"release 1.3 placement from the tree on, the APP entries' clock gates on a branch of their own 20/25 ps (SS/FF) ahead of the registers: decoder class 952 to 893 cells, app_sent paths 13 to 668; not kept",,,,,,,,release_1_4.rst
input_branch_02,rrc_top,3051fcd,"the same with the branch at the registers' mean: app_sent paths 596 hold cells; not kept",,,,,,,,release_1_4.rst
correlation_02,rrc_top,3051fcd,"release 1.3 placement from the tree on with the fitted layer values: signal C 1.006 of the extraction, clock C 1.181; leads 39.3/19.9 (registers), hold loss near the margin 4.8 ps; 661 setup endpoints within 100 ps, mean -2.3 ps, std 9.3 ps",,,,,,,,release_1_4.rst
correlation_03,rrc_top,3051fcd,"the same with the scan order, 10 ps hold and 20 ps setup margin: leads 36.7/18.7 (registers), hold loss near the margin 2.3 ps",,,,,,,,release_1_4.rst
lead_latency_01,rrc_top,3051fcd,"the same with the slice clock pins held at their arrival moved by the leads' difference during the repairs: 309 registers short of the output budgets, 1,492 cells in the second repair; not kept",,,,,,,,release_1_4.rst
correlation_04,rrc_top,3051fcd,"release 1.3 placement with the flow of f882b74: 2,674 HB cells, setup on the extraction +24.8 ps",24.8,,10.8,,,,,release_1_4.rst
scan_order_01,rrc_top,3051fcd,"scan order on release 1.3's tree alone: leaf-to-leaf steps 1,728 to 512, shift hold at FF -14.4 to +4.4 ps, 43 hold cells for the shift paths against 357; shift test of 21 chains passed; slice: 116 hold cells on shift paths",,,,,,,,release_1_4.rst
make_signoff_21,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 2ff09b4: slice SIGNOFF PASS, top failed only the record check (setup +54.4 ps against the recorded +19.7 ps)",54.4,0,10.7,,0,4401.4,,release_1_4.rst
own_checks_17,both,3051fcd,"own checks on make_signoff_21's build, by hand: every check passed; cnt_ outputs of u_slice1 covered by 3.9 ps of the budget rule's 10",32.8,,7.5,,,,,release_1_4.rst
slice_record_17,rrc_slice,3051fcd,"signoff run --record on make_signoff_21's build: SIGNOFF PASS",34.1,0,7.9,,0,1391.3,,release_1_4.rst
top_record_17,rrc_top,3051fcd,"signoff run --record on make_signoff_21's build: SIGNOFF PASS, runs/signoff.csv renewed (b48e485)",54.4,0,10.7,,0,4401.4,,release_1_4.rst
make_signoff_22,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit b48e485 (first build of release 1.4, replaced by make_signoff_25) from an empty build folder: both levels SIGNOFF PASS, every own check passed; 32.1 minutes",59.6,0,8.9,,0,4408.6,,release_1_4.rst
slice_signoff_18,rrc_slice,3051fcd,"sign-off in make_signoff_22: SIGNOFF PASS, 29 passed; DEF byte for byte that of release 1.3",34.1,0,7.9,,0,1391.3,,release_1_4.rst
top_signoff_18,rrc_top,3051fcd,"sign-off in make_signoff_22: SIGNOFF PASS, 30 passed",59.6,0,8.9,34,0,4408.6,,release_1_4.rst
own_checks_18,both,3051fcd,"own checks of make_signoff_22: every check passed; flat setup +32.8 ps SS, flat hold +5.3 ps FF, skew 27.0 ps, slice copies within 8.3 ps of the top's registers",32.8,,5.3,,,,,release_1_4.rst
hold_classes_r14,rrc_top,3051fcd,"make hold-classes on make_signoff_22's build: 2,148 HB cells by class",,,,,,,,release_1_4.rst
correlation_05,rrc_top,3051fcd,"make clock-leads, hold-margin, setup-margin and route-correlation on make_signoff_22's build: signal C 1.011 of the extraction, clock C 1.188; hold loss near the margin 3.5 ps",,,,,,,,release_1_4.rst
stamps_copy_01,both,3051fcd,"make_signoff_22's rrc_slice and rrc_top folders copied into a fresh clone of b48e485: make -n of route, handoff and spare targets lists no stage",,,,,,,,release_1_4.rst
make_signoff_23,both,3051fcd,"make signoff on a clean clone of e9cfe2b (SLICE_BUDGET_LOSS 17 ps): clock tree check failed (u_slice1 -10.2 ps at FF), flat hold +0.8 ps at FF; not released",59.8,0,6.7,,0,4410.1,,release_1_4.rst
ci_09,both,3051fcd,".ci/run on a clean clone of commit b48e485 with CI=true and an empty HOME: pass (317 s)",,,,,,,,release_1_4.rst
slice_drc_seed_18,rrc_slice,3051fcd,"sign-off drc with seed 5 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 8 new; 1031 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_19,rrc_slice,3051fcd,"sign-off drc with seed 6 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 10 new; 1005 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_20,rrc_slice,3051fcd,"sign-off drc with seed 7 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 8 new; 940 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_21,rrc_slice,3051fcd,"sign-off drc with seed 8 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 6 new; 922 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_22,rrc_slice,3051fcd,"sign-off drc with seed 9 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 4 new; 1037 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_23,rrc_slice,3051fcd,"sign-off drc with seed 10 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 4 new; 959 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_24,rrc_slice,3051fcd,"sign-off drc with seed 11 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 5 new; 946 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_25,rrc_slice,3051fcd,"sign-off drc with seed 12 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 6 new; 981 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_26,rrc_slice,3051fcd,"sign-off drc with seed 13 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 969 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_27,rrc_slice,3051fcd,"sign-off drc with seed 14 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 927 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_28,rrc_slice,3051fcd,"sign-off drc with seed 15 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 0 new; 1016 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_29,rrc_slice,3051fcd,"sign-off drc with seed 16 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 946 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_30,rrc_slice,3051fcd,"sign-off drc with seed 17 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 6 new; 868 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_31,rrc_slice,3051fcd,"sign-off drc with seed 18 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 871 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_32,rrc_slice,3051fcd,"sign-off drc with seed 19 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 863 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_33,rrc_slice,3051fcd,"sign-off drc with seed 20 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 862 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_34,rrc_slice,3051fcd,"sign-off drc with seed 21 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 0 new; 850 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_35,rrc_slice,3051fcd,"sign-off drc with seed 22 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 945 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_36,rrc_slice,3051fcd,"sign-off drc with seed 23 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 946 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_37,rrc_slice,3051fcd,"sign-off drc with seed 24 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 892 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_38,rrc_slice,3051fcd,"sign-off drc with seed 25 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 0 new; 1041 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_39,rrc_slice,3051fcd,"sign-off drc with seed 26 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 989 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_40,rrc_slice,3051fcd,"sign-off drc with seed 27 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 1009 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_41,rrc_slice,3051fcd,"sign-off drc with seed 28 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 3 new; 1042 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_42,rrc_slice,3051fcd,"sign-off drc with seed 29 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 1050 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_43,rrc_slice,3051fcd,"sign-off drc with seed 30 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 2 new; 989 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_44,rrc_slice,3051fcd,"sign-off drc with seed 31 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 1064 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_45,rrc_slice,3051fcd,"sign-off drc with seed 32 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 1028 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_46,rrc_slice,3051fcd,"sign-off drc with seed 33 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 1070 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_47,rrc_slice,3051fcd,"sign-off drc with seed 34 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 0 new; 1103 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_48,rrc_slice,3051fcd,"sign-off drc with seed 35 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 1 new; 1032 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_49,rrc_slice,3051fcd,"sign-off drc with seed 36 on the slice GDS of release 1.3, whose geometry is that of release 1.4 (pass; 40 of 198 windows, 0 new; 976 s)",,,,,0,,,release_1_4.rst
slvt_top_02,rrc_top,3051fcd,"scripts/check_vt_share.py on the routed DEF of make_signoff_22: 21657 logic cells (L 2396, R 19261), SL 0.0%",,,,,,,,release_1_4.rst
drc_seed_21,rrc_top,3051fcd,"sign-off drc with seed 2 on release 1.4 (pass; 192 of 960 windows; 2313 s)",,,,,0,,,release_1_4.rst
drc_seed_22,rrc_top,3051fcd,"sign-off drc with seed 3 on release 1.4 (pass; 192 of 960 windows; 1771 s)",,,,,0,,,release_1_4.rst
drc_seed_23,rrc_top,3051fcd,"sign-off drc with seed 4 on release 1.4 (pass; 192 of 960 windows; 1843 s)",,,,,0,,,release_1_4.rst
drc_seed_24,rrc_top,3051fcd,"sign-off drc with seed 5 on release 1.4 (pass; 192 of 960 windows; 1843 s)",,,,,0,,,release_1_4.rst
drc_seed_25,rrc_top,3051fcd,"sign-off drc with seed 6 on release 1.4 (pass; 192 of 960 windows; 1921 s)",,,,,0,,,release_1_4.rst
drc_seed_26,rrc_top,3051fcd,"sign-off drc with seed 7 on release 1.4 (pass; 192 of 960 windows; 1926 s)",,,,,0,,,release_1_4.rst
drc_seed_27,rrc_top,3051fcd,"sign-off drc with seed 8 on release 1.4 (pass; 192 of 960 windows; 1828 s)",,,,,0,,,release_1_4.rst
drc_seed_28,rrc_top,3051fcd,"sign-off drc with seed 9 on release 1.4 (pass; 192 of 960 windows; 1820 s)",,,,,0,,,release_1_4.rst
make_signoff_24,both,3051fcd,"make signoff THREADS=8 on a clean clone of b48e485 in this session: slice SIGNOFF PASS with the figures of runs/signoff.csv; stopped during the top's sign-off; base of budget_eco_01 and of slice drc seeds 37 to 42",,,,,,,,release_1_4.rst
budget_eco_01,rrc_top,3051fcd,"the budget stage (46f99af and 933ecaf) on a copy of make_signoff_24's build: 16 paths short on the routed top's extraction, 16 HB1xp67 cells, worst -min coverage 5.3 to 12.4 ps; routed DEF before the stage equal to make_signoff_25's",,,,,,,,release_1_4.rst
budget_stage_bad_01,rrc_top,3051fcd,"make check-budget-stage-bad on the build of budget_eco_01: the stage's last check fails on its first reading (21 short readings), as it must",,,,,,,,release_1_4.rst
make_signoff_25,both,3051fcd,"make signoff THREADS=8 on a clean clone of commit 933ecaf (release 1.4) from an empty build folder, stopped once during the slice's sign-off and resumed: both levels SIGNOFF PASS, every own check passed; about 72 minutes beside drc draws",59.6,0,8.9,,0,4409.5,,release_1_4.rst
slice_signoff_19,rrc_slice,3051fcd,"sign-off in make_signoff_25: SIGNOFF PASS, 29 passed; DEF byte for byte that of make_signoff_24",34.1,0,7.9,,0,1391.3,,release_1_4.rst
top_signoff_19,rrc_top,3051fcd,"sign-off in make_signoff_25: SIGNOFF PASS, 30 passed",59.6,0,8.9,34,0,4409.5,,release_1_4.rst
own_checks_19,both,3051fcd,"own checks of make_signoff_25: every check passed; flat setup +32.8 ps SS, flat hold +5.3 ps FF, every slice port budget covered by 10 ps or more (-min at least 12.4 ps)",32.8,,5.3,,,,,release_1_4.rst
hold_classes_r14b,rrc_top,3051fcd,"make hold-classes on make_signoff_25's build: 2,164 HB cells by class",,,,,,,,release_1_4.rst
slvt_top_03,rrc_top,3051fcd,"scripts/check_vt_share.py on the routed DEF of make_signoff_25: 21673 logic cells (L 2396, R 19277), SL 0.0%",,,,,,,,release_1_4.rst
slice_release_16,rrc_slice,3051fcd,"signoff --release on make_signoff_25's build: SIGNOFF PASS (24.8 min)",34.1,0,7.9,,0,1391.3,,release_1_4.rst
top_release_16,rrc_top,3051fcd,"signoff --release on make_signoff_25's build: SIGNOFF PASS (51.4 min)",59.6,0,8.9,34,0,4409.5,,release_1_4.rst
slice_record_18,rrc_slice,3051fcd,"signoff --record on make_signoff_25's build: SIGNOFF PASS; runs/signoff.csv rows of rrc_slice unchanged",34.1,0,7.9,,0,1391.3,,release_1_4.rst
slice_drc_seed_50,rrc_slice,3051fcd,"sign-off drc with seed 37 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 1 never drawn before; 2371 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_51,rrc_slice,3051fcd,"sign-off drc with seed 38 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 1 never drawn before; 2245 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_52,rrc_slice,3051fcd,"sign-off drc with seed 39 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 0 never drawn before; 2318 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_53,rrc_slice,3051fcd,"sign-off drc with seed 40 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 0 never drawn before; 2401 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_54,rrc_slice,3051fcd,"sign-off drc with seed 41 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 1 never drawn before; 2300 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_55,rrc_slice,3051fcd,"sign-off drc with seed 42 on make_signoff_24's slice GDS, equal to the release's (pass; 40 of 198 windows, 1 never drawn before; 2163 s)",,,,,0,,,release_1_4.rst
top_record_18,rrc_top,3051fcd,"signoff --record on make_signoff_25's build: SIGNOFF PASS; runs/signoff.csv rows of rrc_top renewed (45.2 min)",59.6,0,8.9,34,0,4409.5,,release_1_4.rst
ci_10,both,3051fcd,".ci/run on a clean clone of commit 90d7a6c with CI=true and an empty HOME, while the record runs and two drc draws shared the machine: pass (704 s)",,,,,,,,release_1_4.rst
drc_seed_29,rrc_top,3051fcd,"sign-off drc with seed 2 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 87 new; 4412 s)",,,,,0,,,release_1_4.rst
drc_seed_30,rrc_top,3051fcd,"sign-off drc with seed 3 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 70 new; 4425 s)",,,,,0,,,release_1_4.rst
drc_seed_31,rrc_top,3051fcd,"sign-off drc with seed 4 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 56 new; 4204 s)",,,,,0,,,release_1_4.rst
drc_seed_32,rrc_top,3051fcd,"sign-off drc with seed 5 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 50 new; 4027 s)",,,,,0,,,release_1_4.rst
drc_seed_33,rrc_top,3051fcd,"sign-off drc with seed 6 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 48 new; 3832 s)",,,,,0,,,release_1_4.rst
drc_seed_34,rrc_top,3051fcd,"sign-off drc with seed 7 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 41 new; 3733 s)",,,,,0,,,release_1_4.rst
drc_seed_35,rrc_top,3051fcd,"sign-off drc with seed 8 on release 1.4's GDS, make_signoff_25 (pass; 192 of 960 windows, 30 new; 3734 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_56,rrc_slice,3051fcd,"sign-off drc with seed 43 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 1 never drawn before; 1819 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_57,rrc_slice,3051fcd,"sign-off drc with seed 44 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 1 never drawn before; 1800 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_58,rrc_slice,3051fcd,"sign-off drc with seed 45 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 0 never drawn before; 1906 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_59,rrc_slice,3051fcd,"sign-off drc with seed 46 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 4 never drawn before; 1754 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_60,rrc_slice,3051fcd,"sign-off drc with seed 47 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 2 never drawn before; 1795 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_61,rrc_slice,3051fcd,"sign-off drc with seed 48 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 0 never drawn before; 1903 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_62,rrc_slice,3051fcd,"sign-off drc with seed 49 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 0 never drawn before; 1851 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_63,rrc_slice,3051fcd,"sign-off drc with seed 50 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 0 never drawn before; 1774 s)",,,,,0,,,release_1_4.rst
slice_drc_seed_64,rrc_slice,3051fcd,"sign-off drc with seed 51 on the release build's slice GDS, make_signoff_25 (pass; 40 of 198 windows, 1 never drawn before; 1810 s)",,,,,0,,,release_1_4.rst
