run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
top_g4_place,gemv_top,place,-52.4,-101.4,11.2,0,,2258,12635,3f0f7b8,LANE_GROUPS 4; ideal clocks; SS only; mixed-domain chains
top_g3_place,gemv_top,place,20.7,0,,,,1904,11165,30adaa8,LANE_GROUPS 3; views from the partition clock-tree database; ideal clocks
top_g3_cts_first,gemv_top,cts,-188.6,-1238,9.8,,,,,d737e29,registers at 651 ps SS; 2893 HB hold cells; routed to DRT iteration 3 then stopped
top_g3_cts,gemv_top,cts,-8.5,-33.1,9.6,,,,,30adaa8,registers at 485 ps SS; partitions within 11 ps; 1283 hold buffers
top_g3_route,gemv_top,route,2.9,0,-89.6,0,0,2395,14577,e8a0eb9,sign-off figures; setup at SS; hold -89.6 ps in shift on 16 own chain inputs; partition GDS missing
