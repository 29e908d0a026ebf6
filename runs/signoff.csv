name,figure,value
swag_slice,bench_events_per_cycle,1
swag_slice,bench_sweep_cycles,284
swag_slice,bench_sweep_events_per_cycle,0.51
swag_slice,cell_area_um2,7965.65
swag_slice,core_area_um2,20408.1
swag_slice,die_area_um2,21029.9
swag_slice,excepted_endpoints,0
swag_slice,exceptions,2
swag_slice,hold_slack_ns,0.005659
swag_slice,period_ns,1.176
swag_slice,power_mw,93.9619
swag_slice,setup_slack_ns,0.082071
swag_slice,synth_cells,32249
swag_slice,timed_endpoints,57430
swag_slice,wire_length_um,386000
