# times in ps, loads in fF

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held low in functional operation, so every scan flop and clock gate sees functional data only.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The top launches every slice input from a flop in its bus strip and captures every slice output
# in one there, so the outside share of each path is that flop, a few um of wire and a buffer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 200
set output_budget 120

# command
set command [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $input_budget $command
set_input_delay {*}$outside -min 0 $command
set_output_delay {*}$outside -max $output_budget [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# result
set result [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max $output_budget $result
set_output_delay {*}$outside -min 0 $result
set_input_delay {*}$outside -max $input_budget [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]

# spill
set spill [get_ports {spill_valid spill_data[*]}]
set_output_delay {*}$outside -max $output_budget $spill
set_output_delay {*}$outside -min 0 $spill
set_input_delay {*}$outside -max $input_budget [get_ports spill_ready]
set_input_delay {*}$outside -min 0 [get_ports spill_ready]

# reset and scan
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
