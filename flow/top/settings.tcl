# design
set slice_master swag_slice
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
set aspect_ratio 2.0
set slice_channel 10.0
set center_channel 12.0
set strip_height 30.0
set ingest_share 0.5
set core_margin 1.08
set slice_halo 1.08
set row_min_width 12.0
set tap_distance 25.0

# pins
set side_pin_layer M4
set edge_pin_layer M5
set clock_pin_layer M7
set pin_length 0.6

# power grid
set rail_width 0.018
set m5_width 0.216
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4
set bump_pitch 40.0
set bump_pad 16.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_supply_layer M9

# scan
set chains 8
set slice_chains 4

# placement
set place_density 0.55
set setup_margin 0
set port_register_ports {s_axis_ingest_* m_axis_emit_* m_axis_spill_* rst_n}
set port_register_inset 2.0
# the spill merge's chain ends, late link, round robin and port skid, beside the spill pins
set spill_side_registers {u_spill_merge.g_end* u_spill_merge.u_late_link.* u_spill_merge.turn* u_spill_merge.u_spill_port.g_skid*}
set spill_side_width 40.0
# the pane control's credit counts and their flags, and the drivers of its buses to the queues,
# at the east side of the ingest strip
set credit_registers {u_pane.credit* u_pane.enough* u_pane.g_credit* u_pane.s2_need*}
set queue_registers u_crossbar.g_queue*
set pane_box_size {16.0 80.0}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* ICG*}
