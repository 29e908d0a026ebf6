name,figure,value
swag,bench_events_per_cycle,4
swag,bench_sweep_drain_cycles,538
swag,bench_sweep_intake_events_per_cycle,4
swag,cell_area_um2,16624.5
swag,core_area_um2,259459
swag,die_area_um2,261798
swag,excepted_endpoints,0
swag,exceptions,2
swag,hold_slack_ns,0.012618
swag,period_ns,1.176
swag,power_mw,788.4
swag,setup_slack_ns,0.016372
swag,synth_cells,57272
swag,timed_endpoints,108394
swag,wire_length_um,1.50461e+06
swag_eco,bench_events_per_cycle,4
swag_eco,bench_sweep_drain_cycles,538
swag_eco,bench_sweep_intake_events_per_cycle,4
swag_eco,cell_area_um2,16624.5
swag_eco,core_area_um2,259459
swag_eco,die_area_um2,261798
swag_eco,excepted_endpoints,0
swag_eco,exceptions,2
swag_eco,hold_slack_ns,0.012618
swag_eco,period_ns,1.176
swag_eco,power_mw,789.021
swag_eco,setup_slack_ns,0.016372
swag_eco,synth_cells,57272
swag_eco,timed_endpoints,108394
swag_eco,wire_length_um,1.50461e+06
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
swag_slice_eco,bench_events_per_cycle,1
swag_slice_eco,bench_sweep_cycles,284
swag_slice_eco,bench_sweep_events_per_cycle,0.51
swag_slice_eco,cell_area_um2,7994.51
swag_slice_eco,core_area_um2,20408.1
swag_slice_eco,die_area_um2,21029.9
swag_slice_eco,eco_cells_added_or_moved,299
swag_slice_eco,excepted_endpoints,0
swag_slice_eco,exceptions,2
swag_slice_eco,hold_slack_ns,0.004267
swag_slice_eco,period_ns,1.176
swag_slice_eco,power_mw,94.0396
swag_slice_eco,setup_slack_ns,0.029263
swag_slice_eco,synth_cells,32386
swag_slice_eco,timed_endpoints,57542
swag_slice_eco,wire_length_um,391494
