run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
slice_place_1,swag_slice,3_place,84.7,0.0,-,-,-,7115.5
slice_fault_misspelt,swag_slice,stopped in 2_floorplan,-,-,-,-,-,-
slice_fault_unconstrained,swag_slice,stopped in 3_place,-,-,-,-,-,-
slice_fault_overlap,swag_slice,stopped in 2_floorplan,-,-,-,-,-,-
