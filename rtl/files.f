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
