run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top_floorplan_1,swag,3_place,54.0,0.0,21.2,,,3714.3
top_place_1,swag,3_place,-141.4,-3234.8,20.2,0,,10613.4
slice_place_1,swag_slice,3_place,84.7,0.0,,0,,7115.5
slice_fault_misspelt,swag_slice,stopped in 2_floorplan,,,,,,
slice_fault_unconstrained,swag_slice,stopped in 3_place,,,,,,
slice_fault_overlap,swag_slice,stopped in 2_floorplan,,,,,,
slice_grid_1,swag_slice,3_place,65.8,0.0,,0,,
slice_place_2,swag_slice,3_place,123.5,0.0,,0,,6985.9
top_grid_1,swag,3_place,-182.2,-7900.3,20.2,,,10325.2
top_place_2,swag,3_place,-340.1,-23901.3,20.2,0,,10343.6
top_fault_orient,swag,stopped in 2_floorplan,,,,,,
top_fault_port,swag,stopped in 2_floorplan,,,,,,
top_fault_unconstrained,swag,stopped in 3_place,,,,,,
top_grid_2,swag,3_place,-318.8,-24956.8,9.5,0,,10012.1
slice_cts_1,swag_slice,4_cts,35.3,0.0,9.2,,,7651.8
slice_route_1,swag_slice,6_final,46.8,0.0,5.3,0,0,7680.3
slice_signoff_1,swag_slice,signoff,63.7,0.0,5.0,0,0,7680.3
slice_signoff_2,swag_slice,signoff,51.2,0.0,5.5,0,0,8121.6
top_rtl_1,swag,3_place,-173.2,-5941.6,17.7,,,10115.2
top_rtl_2,swag,3_place,-279.1,-20347.3,20.9,,,9857.2
top_rtl_3,swag,3_place,-128.0,-9574.3,20.8,,,10065.1
top_rtl_4,swag,3_place,-97.4,-1379.9,16.7,,,10278.0
top_rtl_5,swag,3_place,-12.0,-12.0,20.9,,,10306.8
top_rtl_6,swag,3_place,-28.4,-57.5,19.8,1,,10259.7
top_cts_1,swag,4_cts,2.2,0.0,7.1,,,11225.0
slice_signoff_3,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
top_route_1,swag,stopped in 5_route,-116.6,-3556.8,8.9,3032,148,11767.3
top_place_3,swag,3_place,38.0,0.0,19.4,2,,10319.4
top_cts_2,swag,4_cts,1.9,0.0,6.7,,,10970.1
top_grt_2,swag,5_1_grt,-106.5,-1166.6,-7.6,0,,11237.0
top_grt_3,swag,5_1_grt,-81.0,-824.2,1.4,0,,11283.8
top_eco_1_first,swag,6_final,9.0,0.0,15.1,,0,11474.7
top_eco_1,swag,6_final,10.5,0.0,15.1,,0,11508.3
top_cts_3,swag,4_cts,9.1,0.0,14.1,,,11139.0
top_grt_4,swag,5_1_grt,-90.7,-807.1,-3.8,0,,11481.4
top_eco_2,swag,6_final,7.3,0.0,15.1,,0,11576.1
clean_rebuild_1_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
clean_rebuild_1_top,swag,signoff,7.5,0.0,9.2,0,0,11576.1
top_eco_3,swag,6_final,6.2,0.0,15.1,,0,11573.4
eco_layout_1,swag_slice,6_final,20.5,0.0,2.3,0,0,7994.8
eco_slice_signoff_2,swag_slice,signoff,31.4,0.0,1.4,0,0,7994.8
clean_rebuild_2_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
clean_rebuild_2_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
eco_top_signoff_1,swag,signoff,18.0,0.0,9.2,0,0,11573.4
eco_layout_2,swag_slice,6_final,14.5,0.0,5.0,0,0,7994.5
eco_slice_signoff_5,swag_slice,signoff,29.3,0.0,4.3,0,0,7994.5
clean_rebuild_3_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
clean_rebuild_3_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
clean_rebuild_3_eco_slice,swag_slice,signoff,29.3,0.0,4.3,0,0,7994.5
clean_rebuild_3_eco_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
clean_rebuild_4_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
clean_rebuild_4_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
clean_rebuild_4_eco_slice,swag_slice,signoff,29.3,0.0,4.3,0,0,7994.5
clean_rebuild_4_eco_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
release_runs_2_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
release_runs_2_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
release_runs_2_eco_slice,swag_slice,signoff,29.3,0.0,4.3,0,0,7994.5
release_runs_2_eco_top,swag,signoff,18.0,0.0,9.2,0,0,11573.4
top_signoff_3,swag,signoff,47.7,0.0,10.3,0,0,16624.5
eco_top_signoff_2,swag,signoff,47.7,0.0,10.3,0,0,16624.5
top_place_5,swag,6_final,7.4,0.0,15.0,0,0,16681.4
release_runs_3_slice,swag_slice,signoff,82.1,0.0,5.7,0,0,7965.7
release_runs_3_top,swag,signoff,16.4,0.0,12.6,0,0,16681.4
release_runs_3_eco_slice,swag_slice,signoff,21.0,0.0,4.2,0,0,7991.5
release_runs_4_eco_top,swag,signoff,16.4,0.0,12.6,0,0,16681.4
