name,figure,value
clary_fdu,bench_block_cycles,64
clary_fdu,bench_stall_cycles,167
clary_fdu,bench_stall_lost_blocks,2.60938
clary_fdu,cell_area_um2,13702.5
clary_fdu,core_area_um2,27550.7
clary_fdu,die_area_um2,29089
clary_fdu,excepted_endpoints,1388
clary_fdu,exceptions,10
clary_fdu,hold_slack_ns,0.003905
clary_fdu,max_delays_ns,5.952
clary_fdu,period_ns,0.952
clary_fdu,power_mw,77.6815
clary_fdu,setup_slack_ns,0.021231
clary_fdu,stall_excess_blocks,0
clary_fdu,synth_cells,67214
clary_fdu,timed_endpoints,79500
clary_fdu,wire_length_um,648468
