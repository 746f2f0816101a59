run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
top_g4_place,gemv_top,place,-52.4,-101.4,11.2,0,,2258,12635,3f0f7b8,LANE_GROUPS 4; ideal clocks; SS only; mixed-domain chains
top_g3_place,gemv_top,place,20.7,0,,,,1904,11165,30adaa8,LANE_GROUPS 3; views from the partition clock-tree database; ideal clocks
top_g3_cts_first,gemv_top,cts,-188.6,-1238,9.8,,,,,d737e29,registers at 651 ps SS; 2893 HB hold cells; routed to DRT iteration 3 then stopped
top_g3_cts,gemv_top,cts,-8.5,-33.1,9.6,,,,,30adaa8,registers at 485 ps SS; partitions within 11 ps; 1283 hold buffers
part_g3_synth,gemv_part,synth,231.2,0,,,,2880,21121,23d9ece,LANE_GROUPS 3 trial count: 4118 flops and 79 clock gates; SS with no wire load
part_g3_place,gemv_part,place,92.8,0,,,,3164,20723,23d9ece,SS; ideal clocks; banks of a stack abutting; core 94.82 x 121.50 um
part_g3_cts,gemv_part,cts,45.5,0,9.4,,,3749,25825,7486708,func at SS and hold at FF in one corner a session; banks tapped from the ungated tree
part_g3_grt,gemv_part,grt,15.2,0,9.8,0,,3775,26185,7486708,global-route parasitics; detailed route stopped at 2 M4 spacing markers beside the abutting banks
top_g3_route,gemv_top,route,2.9,0,-89.6,0,0,2395,14577,e8a0eb9,sign-off figures; setup at SS; hold -89.6 ps in shift on 16 own chain inputs; partition GDS missing
part_g3_place2,gemv_part,place,93.0,0,,,,3162,20716,ea61dd6,SS; ideal clocks; banks of a stack 0.48 um apart
part_g3_cts2,gemv_part,cts,50.9,0,9.5,,,3740,25717,ea61dd6,func at SS and hold at FF in one corner a session; 4111 hold buffers
part_g3_grt2,gemv_part,grt,20.1,0,7.3,0,,3775,26197,ea61dd6,global-route parasitics; 482 hold buffers added at global route
part_g3_final,gemv_part,final,48.9,0,-1.5,0,0,3775,26197,ea61dd6,flow SPEF; hold misses at FF on bank 2 wd_in[62] and two cfg inputs; 44 min detailed route
part_g3_signoff,gemv_part,signoff,48.9,0,-1.5,,0,3775,26197,ea61dd6,SIGNOFF FAIL: 22 of 27 checks pass; slew 332 ps on the scan_en tree; scan_out unbuffered; hold -1.5 ps at FF; bench coverage and mutants
part_g3_grt3,gemv_part,grt,9.5,0,15.6,0,,3994,29212,9e103d2,sign-off SDC one corner a session; no slew or cap over at SS; hold margin 20 ps; 397 hold buffers at global route; scan_out buffered
top_g3_final_views,gemv_top,route,-8.9,-22.1,10.0,0,0,,,3e33963,partition views from its 6_final.odb; global-route repair figures; own scan ports buffered; hold on scan_in[80..95] in the flow; sign-off not finished
top_g3_final_views_signoff,gemv_top,signoff,-25.3,-109.1,-0.6,0,,,,48dc07c,SIGNOFF FAIL: own scan port buffers broke the netlist (loops; equiv and gatesim fail); hook withdrawn; drc not finished
part_g3_route3,gemv_part,route,,,,0,61,,,9e103d2,stopped in detailed route iteration 4 after 48 min; 61 markers after iteration 3; no final or sign-off from these settings
part_g3_final3,gemv_part,final,34.3,0,9.6,0,0,3994,,9391b4b,route 51 min on a shared machine; clean after 8 detailed-route iterations
part_g3_signoff3,gemv_part,signoff,34.3,0,9.6,,0,3994,,ddc19d4,SIGNOFF PASS: 27 checks pass; drop 0.61% VDD and 0.48% VSS (estimates)
part_g3_mbist,gemv_part,signoff,,,,,,,,ddc19d4,power and drop in mbist on the BIST run: 28.85 mW; drop 0.59% VDD and 0.28% VSS (estimates)
top_g3_final3,gemv_top,final,24.8,0,-0.7,0,0,2562,16165,ddc19d4,views of the signed-off partition; new grid; route 36 min; sign-off before the ECO: 17 checks pass
top_g3_eco_signoff,gemv_top,signoff,22.3,0,7.2,,0,2573,16223,6a79593,after the ECO: 25 checks pass; 11 slew pins over 320 ps at SS; drop 0.58% VDD and 0.71% VSS (estimates); flat timing passes in every mode and corner
top_g3_eco_mbist,gemv_top,signoff,,,,,,,,6a79593,power and drop in mbist on the BIST run: 174.65 mW; drop 0.58% VDD and 0.54% VSS (estimates)
rel_7cb1370_part,gemv_part,signoff,34.3,0,9.6,,0,3994,29212,7cb1370,make signoff from a clean checkout with an empty build folder; partition route 45 min; SIGNOFF PASS
rel_7cb1370_top,gemv_top,signoff,-16.1,-56.2,7.7,,0,2640,,7cb1370,same run; slew passes (0 pins over 320 ps); setup miss res_ready to split clock gates; flat setup -30.5 ps; 2 h 30 min in all
rel_440626d_part,gemv_part,signoff,34.3,0,9.6,,0,3994,29212,440626d,second make signoff on the same build; partition unchanged; SIGNOFF PASS with --record
rel_440626d_top,gemv_top,signoff,26.6,0,7.6,,0,2641,16602,440626d,ECO round 1 skews four clock gates; round 2 crashed in repair_timing; finished by hand from round 1; SIGNOFF PASS with --record; drop 0.58% VDD and 0.66% VSS (estimates)
rel_440626d_top_mbist,gemv_top,signoff,,,,,,,,440626d,power and drop in mbist on the BIST run: 174.67 mW; drop 0.58% VDD and 0.57% VSS (estimates)
rel_2d16826_part,gemv_part,signoff,34.3,0,9.6,,0,3994,29212,2d16826,release run: make signoff from a clean checkout with an empty build folder; partition route 78 min; SIGNOFF PASS; --release PASS
rel_2d16826_part_mbist,gemv_part,signoff,,,,,,,,2d16826,power and drop in mbist on the BIST run: 28.85 mW; drop 0.59% VDD and 0.28% VSS (estimates)
rel_2d16826_top,gemv_top,signoff,26.6,0,7.6,,0,2641,16602,2d16826,same run; ECO round 1 skews four clock gates and round 2 leaves the database as it is; SIGNOFF PASS; --release PASS; drop 0.58% VDD and 0.66% VSS (estimates)
rel_2d16826_top_mbist,gemv_top,signoff,,,,,,,,2d16826,power and drop in mbist on the BIST run: 174.7 mW; drop 0.58% VDD and 0.57% VSS (estimates)
rel_660f6d1_part,gemv_part,signoff,27.9,0,0.7,,0,3542,22616,660f6d1,release 1.1 run: make signoff NUM_CORES=14 from a clean checkout with an empty build folder; detailed route 39 min; ECO round 1 clean; SIGNOFF PASS; --release PASS; drop 0.60% VDD and 0.43% VSS (estimates)
rel_660f6d1_part_mbist,gemv_part,signoff,,,,,,,,660f6d1,power and drop in mbist on the BIST run: 28.81 mW; drop 0.60% VDD and 0.28% VSS (estimates)
rel_660f6d1_top,gemv_top,signoff,44.6,0,-7.5,,0,2423,14239,660f6d1,same run; three ECO rounds each left a new hold miss; SIGNOFF FAIL on slack (hold -7.5 ps at FF) and the own scan chain check failed (3 chains forked by the chain order); 104703 cells as placed in all; drop 0.57% VDD and 0.63% VSS (estimates)
rel_660f6d1_top_mbist,gemv_top,signoff,,,,,,,,660f6d1,power and drop in mbist on the BIST run: 172.7 mW; drop 0.57% VDD and 0.54% VSS (estimates)
eco_t1_top,gemv_top,signoff,43.2,0,3.0,,0,2435,14392,2cc9f11,trial on a copy of rel_660f6d1's routed top (its chains still forked): the ECO alone with a 15 ps hold margin on functional and port paths; round 3 clean; sign-off passes every design check and fails only record (release 1.0's figures); 104856 cells as placed in all
eco_t3_top,gemv_top,final,10.4,0,4.7,,,,14333,92d7c3f,trial: the ECO stage alone at 14 threads on eco_t2's routed top before its ECO; neighbours within 2 um rerouted; the ECO's own figures (FF hold; setup in its multi-corner view); round 3 clean; cells by an own count; sign-off not run
rel_92d7c3f_part,gemv_part,signoff,27.9,0,0.7,,0,3542,22616,92d7c3f,release 1.1's run: make signoff NUM_CORES=14 from a clean checkout with an empty build folder; detailed route 26 min; ECO round 1 clean; the same partition as rel_660f6d1; SIGNOFF PASS; --release PASS; drop 0.60% VDD and 0.43% VSS (estimates)
rel_92d7c3f_part_mbist,gemv_part,signoff,,,,,,,,92d7c3f,power and drop in mbist on the BIST run: 28.81 mW; drop 0.60% VDD and 0.28% VSS (estimates)
rel_92d7c3f_top,gemv_top,signoff,35.7,0,4.3,,0,2420,14253,92d7c3f,same run; three ECO rounds (hold -15.2; -5.9; +4.3 ps clean); SIGNOFF PASS; --release PASS; own checks pass; flat timing setup +26.7 and hold +1.1 ps; 104717 cells as placed in all; drop 0.57% VDD and 0.63% VSS (estimates)
rel_92d7c3f_top_mbist,gemv_top,signoff,,,,,,,,92d7c3f,power and drop in mbist on the BIST run: 172.7 mW; drop 0.57% VDD and 0.53% VSS (estimates)
rel_7d6aef7_part,gemv_part,signoff,27.9,0,0.7,,0,3542,22616,7d6aef7,release 1.2's run: make signoff NUM_CORES=14 from a clean checkout with an empty build folder; detailed route 50.6 min on this machine; ECO round 1 clean; the same partition as rel_92d7c3f; SIGNOFF PASS; --release PASS; drop 0.60% VDD and 0.43% VSS (estimates)
rel_7d6aef7_part_mbist,gemv_part,signoff,,,,,,,,7d6aef7,power and drop in mbist on the BIST run: 28.81 mW; drop 0.60% VDD and 0.28% VSS (estimates)
rel_7d6aef7_top,gemv_top,signoff,26.6,0,4.6,,0,2399,14173,7d6aef7,same run; sequencer event hold finished in reset; two ECO rounds (hold -3.8; +4.6 ps clean); SIGNOFF PASS; --release PASS; own checks pass; flat timing with the 10% SRAM derate setup +20.1 and hold +1.1 ps; 104637 cells as placed in all; drop 0.57% VDD and 0.64% VSS (estimates)
rel_7d6aef7_top_mbist,gemv_top,signoff,,,,,,,,7d6aef7,power and drop in mbist on the BIST run: 172.6 mW; drop 0.57% VDD and 0.56% VSS (estimates)
