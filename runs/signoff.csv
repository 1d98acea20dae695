name,figure,value
clary_fdu,bench_block_cycles,64
clary_fdu,bench_stall_cycles,167
clary_fdu,bench_stall_lost_blocks,2.60938
clary_fdu,cell_area_um2,13623.5
clary_fdu,core_area_um2,27550.7
clary_fdu,die_area_um2,29089
clary_fdu,excepted_endpoints,1388
clary_fdu,exceptions,10
clary_fdu,hold_slack_ns,0.006847
clary_fdu,max_delays_ns,5.952
clary_fdu,period_ns,0.952
clary_fdu,power_mw,76.731
clary_fdu,setup_slack_ns,0.018676
clary_fdu,stall_excess_blocks,0
clary_fdu,synth_cells,67214
clary_fdu,timed_endpoints,79500
clary_fdu,wire_length_um,640319
clary_fdu_eco,bench_block_cycles,64
clary_fdu_eco,bench_stall_cycles,167
clary_fdu_eco,bench_stall_lost_blocks,2.60938
clary_fdu_eco,cell_area_um2,13633.1
clary_fdu_eco,core_area_um2,27550.7
clary_fdu_eco,die_area_um2,29089
clary_fdu_eco,excepted_endpoints,1388
clary_fdu_eco,exceptions,10
clary_fdu_eco,hold_slack_ns,0.006853
clary_fdu_eco,max_delays_ns,5.952
clary_fdu_eco,period_ns,0.952
clary_fdu_eco,power_mw,76.7524
clary_fdu_eco,setup_slack_ns,0.018464
clary_fdu_eco,stall_excess_blocks,0
clary_fdu_eco,synth_cells,67515
clary_fdu_eco,timed_endpoints,79536
clary_fdu_eco,wire_length_um,642203
clary_fdu_l4,bench_block_cycles,64
clary_fdu_l4,bench_stall_cycles,157
clary_fdu_l4,bench_stall_lost_blocks,2.45312
clary_fdu_l4,cell_area_um2,15698.9
clary_fdu_l4,core_area_um2,32625.3
clary_fdu_l4,die_area_um2,34295.8
clary_fdu_l4,excepted_endpoints,1388
clary_fdu_l4,exceptions,10
clary_fdu_l4,hold_slack_ns,0.006142
clary_fdu_l4,max_delays_ns,5.952
clary_fdu_l4,period_ns,0.952
clary_fdu_l4,power_mw,96.137
clary_fdu_l4,setup_slack_ns,0.031124
clary_fdu_l4,stall_excess_blocks,0
clary_fdu_l4,synth_cells,80587
clary_fdu_l4,timed_endpoints,89266
clary_fdu_l4,wire_length_um,760622
clary_fdu_l4_eco,bench_block_cycles,64
clary_fdu_l4_eco,bench_stall_cycles,157
clary_fdu_l4_eco,bench_stall_lost_blocks,2.45312
clary_fdu_l4_eco,cell_area_um2,15711.7
clary_fdu_l4_eco,core_area_um2,32625.3
clary_fdu_l4_eco,die_area_um2,34295.8
clary_fdu_l4_eco,excepted_endpoints,1388
clary_fdu_l4_eco,exceptions,10
clary_fdu_l4_eco,hold_slack_ns,0.005094
clary_fdu_l4_eco,max_delays_ns,5.952
clary_fdu_l4_eco,period_ns,0.952
clary_fdu_l4_eco,power_mw,96.1632
clary_fdu_l4_eco,setup_slack_ns,0.031213
clary_fdu_l4_eco,stall_excess_blocks,0
clary_fdu_l4_eco,synth_cells,80700
clary_fdu_l4_eco,timed_endpoints,89314
clary_fdu_l4_eco,wire_length_um,763017
