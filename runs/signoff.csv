name,figure,value
rrc_slice,bench_combine_cycles,768
rrc_slice,bench_lanes,12
rrc_slice,cell_area_um2,1380.29
rrc_slice,core_area_um2,15237.8
rrc_slice,die_area_um2,18744.5
rrc_slice,excepted_endpoints,0
rrc_slice,exceptions,2
rrc_slice,hold_slack_ns,0.010535
rrc_slice,period_ns,0.889
rrc_slice,power_mw,64.7106
rrc_slice,setup_slack_ns,0.031701
rrc_slice,synth_cells,7582
rrc_slice,timed_endpoints,8990
rrc_slice,wire_length_um,94927
