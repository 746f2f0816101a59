name,figure,value
gemv_part,bench_bist_cycles,2570
gemv_part,bench_layer_cycles,22609
gemv_part,cell_area_um2,3542.2
gemv_part,core_area_um2,11521.1
gemv_part,die_area_um2,11993
gemv_part,excepted_endpoints,0
gemv_part,exceptions,7
gemv_part,hold_slack_ns,0.000684
gemv_part,period_ns,0.943
gemv_part,power_mw,41.1327
gemv_part,setup_slack_ns,0.027942
gemv_part,synth_cells,21121
gemv_part,timed_endpoints,26201
gemv_part,wire_length_um,138951
gemv_top,bench_bist_cycles,2570
gemv_top,bench_layer_cycles,22609
gemv_top,cell_area_um2,2399.14
gemv_top,core_area_um2,68052.4
gemv_top,die_area_um2,68804.8
gemv_top,excepted_endpoints,396
gemv_top,exceptions,10
gemv_top,hold_slack_ns,0.00461
gemv_top,layer_macs_per_cycle,46.3787
gemv_top,max_delays_ns,2.829
gemv_top,period_ns,0.943
gemv_top,power_mw,176.612
gemv_top,setup_slack_ns,0.026581
gemv_top,synth_cells,9777
gemv_top,timed_endpoints,24847
gemv_top,wire_length_um,281332
