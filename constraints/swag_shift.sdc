# times in ps, loads in fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set quarter [expr {0.25 * 10000}]
set inputs [get_ports {s_axis_ingest_tdata[*] s_axis_ingest_tvalid m_axis_emit_tready m_axis_spill_tready rst_n scan_en scan_in[*]}]
set outputs [get_ports {s_axis_ingest_tready m_axis_emit_tdata[*] m_axis_emit_tkeep[*] m_axis_emit_tlast m_axis_emit_tvalid m_axis_spill_tdata[*] m_axis_spill_tvalid scan_out[*]}]

# every port
set_input_delay {*}$outside -max $quarter $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $quarter $outputs
set_output_delay {*}$outside -min 0 $outputs
