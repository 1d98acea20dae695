name,figure,value
clary_fdu,bench_block_cycles,64
clary_fdu,bench_stall_cycles,547
clary_fdu,bench_stall_lost_blocks,8.54688
clary_fdu,cell_area_um2,13859.9
clary_fdu,core_area_um2,27385.4
clary_fdu,die_area_um2,28917.6
clary_fdu,excepted_endpoints,1388
clary_fdu,exceptions,10
clary_fdu,hold_slack_ns,0.005656
clary_fdu,max_delays_ns,5.952
clary_fdu,period_ns,0.952
clary_fdu,power_mw,76.8058
clary_fdu,setup_slack_ns,0.019887
clary_fdu,stall_excess_blocks,0
clary_fdu,synth_cells,66171
clary_fdu,timed_endpoints,78636
clary_fdu,wire_length_um,621170
