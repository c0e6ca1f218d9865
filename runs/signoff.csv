name,figure,value
rrc_slice,bench_combine_cycles,768
rrc_slice,bench_lanes,12
rrc_slice,cell_area_um2,1391.27
rrc_slice,core_area_um2,15237.8
rrc_slice,die_area_um2,18744.5
rrc_slice,excepted_endpoints,0
rrc_slice,exceptions,2
rrc_slice,hold_slack_ns,0.007862
rrc_slice,period_ns,0.889
rrc_slice,power_mw,64.7329
rrc_slice,setup_slack_ns,0.034094
rrc_slice,synth_cells,7582
rrc_slice,timed_endpoints,8990
rrc_slice,wire_length_um,94030.1
rrc_top,bench_combine_cycles,768
rrc_top,bench_lanes,12
rrc_top,cell_area_um2,4409.55
rrc_top,combine_lane_cycles,9216
rrc_top,core_area_um2,91197.6
rrc_top,die_area_um2,93567.7
rrc_top,excepted_endpoints,8
rrc_top,exceptions,10
rrc_top,hold_slack_ns,0.008928
rrc_top,max_delays_ns,0.3
rrc_top,period_ns,0.889
rrc_top,power_mw,264.981
rrc_top,setup_slack_ns,0.059589
rrc_top,synth_cells,15732
rrc_top,timed_endpoints,35326
rrc_top,wire_length_um,356074
