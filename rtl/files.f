rtl/check_arm.sv
rtl/clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/sram_1p_128x64.sv
rtl/slice_command_buffer.sv
rtl/slice_slot_state.sv
rtl/slice_sweep_cursor.sv
rtl/slice_issue.sv
rtl/slice_forward.sv
rtl/slice_pane_combine.sv
rtl/slice_step_datapath.sv
rtl/slice_front_rebuild.sv
rtl/slice_record_buffer.sv
rtl/slice_spill_queue.sv
rtl/swag_slice.sv
rtl/swag_reset.sv
rtl/swag_hash.sv
rtl/swag_unhash.sv
rtl/swag_ingest.sv
rtl/swag_divider.sv
rtl/swag_pane.sv
rtl/swag_lane_queue.sv
rtl/swag_command_queue.sv
rtl/swag_cmd_port.sv
rtl/swag_crossbar.sv
rtl/swag_link.sv
rtl/swag_merge_stage.sv
rtl/swag_packer.sv
rtl/swag_axis_out.sv
rtl/swag_result_merge.sv
rtl/swag_spill_merge.sv
rtl/swag.sv
