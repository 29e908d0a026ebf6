# times in ps, loads in fF

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held low in functional operation, so the scan multiplexers of every chain pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ingest [get_ports {s_axis_ingest_tdata[*] s_axis_ingest_tvalid}]
set emit_ready [get_ports m_axis_emit_tready]
set spill_ready [get_ports m_axis_spill_tready]
set control [get_ports {rst_n scan_en scan_in[*]}]
set emit [get_ports {m_axis_emit_tdata[*] m_axis_emit_tkeep[*] m_axis_emit_tlast m_axis_emit_tvalid}]
set spill [get_ports {m_axis_spill_tdata[*] m_axis_spill_tvalid}]

# ingest
set_input_delay {*}$outside -max 530 $ingest
set_input_delay {*}$outside -min 0 $ingest
set_output_delay {*}$outside -max 470 [get_ports s_axis_ingest_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_ingest_tready]

# emit
set_input_delay {*}$outside -max 530 $emit_ready
set_input_delay {*}$outside -min 0 $emit_ready
set_output_delay {*}$outside -max 470 $emit
set_output_delay {*}$outside -min 0 $emit

# spill
set_input_delay {*}$outside -max 530 $spill_ready
set_input_delay {*}$outside -min 0 $spill_ready
set_output_delay {*}$outside -max 590 $spill
set_output_delay {*}$outside -min 0 $spill

# reset and scan
set_input_delay {*}$outside -max 530 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
