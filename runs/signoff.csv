name,figure,value
forcepipe,bench_lane_cycles_per_interaction,48
forcepipe,bench_pass_overhead_cycles,131.3
forcepipe,bench_sustained_interactions_per_second,1.25179e+08
forcepipe,cell_area_um2,5392.34
forcepipe,core_area_um2,94482
forcepipe,die_area_um2,94482
forcepipe,excepted_endpoints,27296
forcepipe,exceptions,11
forcepipe,hold_slack_ns,0.009615
forcepipe,max_delays_ns,13.75
forcepipe,period_ns,1.25
forcepipe,power_mw,99.8609
forcepipe,setup_slack_ns,0.042325
forcepipe,synth_cells,32839
forcepipe,timed_endpoints,39556
forcepipe,wire_length_um,490589
tile,bench_lane_cycles_per_interaction,48
tile,bench_pass_overhead_cycles,131.3
tile,bench_sustained_interactions_per_second,1.25179e+08
tile,cell_area_um2,3189.04
tile,core_area_um2,5453.94
tile,die_area_um2,5784.61
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.015174
tile,period_ns,1.25
tile,power_mw,3.76638
tile,setup_slack_ns,0.017242
tile,synth_cells,20514
tile,timed_endpoints,19987
tile,wire_length_um,116152
