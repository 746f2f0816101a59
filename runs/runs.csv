run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
top_g4_place,gemv_top,place,-52.4,-101.4,11.2,0,,2258,12635,3f0f7b8,LANE_GROUPS 4; ideal clocks; SS only; mixed-domain chains
