# times in ps, loads in fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held high for the whole shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set quarter [expr {0.25 * 10000}]
set inputs [get_ports {cmd_valid cmd_data[*] result_ready spill_ready rst_n scan_en scan_in[*]}]
set outputs [get_ports {cmd_credit result_valid result_data[*] spill_valid spill_data[*] scan_out[*]}]

# every port
set_input_delay {*}$outside -max $quarter $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $quarter $outputs
set_output_delay {*}$outside -min 0 $outputs
