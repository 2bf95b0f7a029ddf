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
forcepipe_dual,bench_block_interactions_per_48_cycles,16
forcepipe_dual,bench_lane_cycles_per_interaction,48
forcepipe_dual,bench_pass_overhead_cycles,142.3
forcepipe_dual,bench_sustained_interactions_per_second,2.49081e+08
forcepipe_dual,cell_area_um2,5355.37
forcepipe_dual,core_area_um2,147438
forcepipe_dual,die_area_um2,147555
forcepipe_dual,excepted_endpoints,27314
forcepipe_dual,exceptions,11
forcepipe_dual,hold_slack_ns,0.009712
forcepipe_dual,max_delays_ns,13.75
forcepipe_dual,period_ns,1.25
forcepipe_dual,power_mw,126.736
forcepipe_dual,setup_slack_ns,0.032005
forcepipe_dual,synth_cells,32802
forcepipe_dual,timed_endpoints,39184
forcepipe_dual,wire_length_um,525247
forcepipe_dual_held,bench_block_interactions_per_48_cycles,16
forcepipe_dual_held,bench_lane_cycles_per_interaction,48
forcepipe_dual_held,bench_pass_overhead_cycles,142.3
forcepipe_dual_held,bench_sustained_interactions_per_second,2.49081e+08
forcepipe_dual_held,cell_area_um2,5366.8
forcepipe_dual_held,core_area_um2,147438
forcepipe_dual_held,die_area_um2,147555
forcepipe_dual_held,excepted_endpoints,27318
forcepipe_dual_held,exceptions,11
forcepipe_dual_held,hold_slack_ns,0.003488
forcepipe_dual_held,max_delays_ns,13.75
forcepipe_dual_held,period_ns,1.25
forcepipe_dual_held,power_mw,126.742
forcepipe_dual_held,setup_slack_ns,0.031478
forcepipe_dual_held,synth_cells,32782
forcepipe_dual_held,timed_endpoints,39186
forcepipe_dual_held,wire_length_um,526337
forcepipe_eco,bench_lane_cycles_per_interaction,48
forcepipe_eco,bench_pass_overhead_cycles,131.3
forcepipe_eco,bench_sustained_interactions_per_second,1.25179e+08
forcepipe_eco,cell_area_um2,5392.65
forcepipe_eco,core_area_um2,94482
forcepipe_eco,die_area_um2,94482
forcepipe_eco,excepted_endpoints,27292
forcepipe_eco,exceptions,11
forcepipe_eco,hold_slack_ns,0.009615
forcepipe_eco,max_delays_ns,13.75
forcepipe_eco,period_ns,1.25
forcepipe_eco,power_mw,99.8616
forcepipe_eco,setup_slack_ns,0.044154
forcepipe_eco,synth_cells,32765
forcepipe_eco,timed_endpoints,39556
forcepipe_eco,wire_length_um,490594
forcepipe_held,bench_lane_cycles_per_interaction,48
forcepipe_held,bench_pass_overhead_cycles,131.3
forcepipe_held,bench_sustained_interactions_per_second,1.25179e+08
forcepipe_held,cell_area_um2,5403.39
forcepipe_held,core_area_um2,94482
forcepipe_held,die_area_um2,94482
forcepipe_held,excepted_endpoints,27296
forcepipe_held,exceptions,11
forcepipe_held,hold_slack_ns,0.009615
forcepipe_held,max_delays_ns,13.75
forcepipe_held,period_ns,1.25
forcepipe_held,power_mw,99.8672
forcepipe_held,setup_slack_ns,0.043361
forcepipe_held,synth_cells,32839
forcepipe_held,timed_endpoints,39558
forcepipe_held,wire_length_um,491496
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
tile_dual,bench_block_interactions_per_48_cycles,16
tile_dual,bench_lane_cycles_per_interaction,48
tile_dual,bench_pass_overhead_cycles,142.3
tile_dual,bench_sustained_interactions_per_second,2.49081e+08
tile_dual,cell_area_um2,5988.41
tile_dual,core_area_um2,10263.4
tile_dual,die_area_um2,10715.2
tile_dual,excepted_endpoints,0
tile_dual,exceptions,3
tile_dual,hold_slack_ns,0.007994
tile_dual,period_ns,1.25
tile_dual,power_mw,7.23743
tile_dual,setup_slack_ns,0.018847
tile_dual,synth_cells,38649
tile_dual,timed_endpoints,35112
tile_dual,wire_length_um,246324
