run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
slice_synth_01,rrc_slice,0002ed9,synthesis,-28 (estimate),,,,,1086,52.2,slice_synth_01.rst
slice_place_00,rrc_slice,fba46f5,detailed placement and repair,+32.8,0,,,,,54.1,slice_place_01.rst
slice_place_00b,rrc_slice,fba46f5,detailed placement and repair,+36.8,0,,,,,54.1,slice_place_01.rst
slice_place_01,rrc_slice,0002ed9,global placement,+18.7,0,,0.099,,1295,54.2,slice_place_01.rst
slice_place_01,rrc_slice,0002ed9,detailed placement and repair,+19.3,0,+2.5 (ideal clocks),,,1295,54.2,slice_place_01.rst
slice_early_01,rrc_slice,0002ed9,early sign-off,,,,,,,,slice_early_01.rst
