source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

read_lef $::env(SLICE_LEF)
read_slice_libs $corners
read_db $::env(BUILD)/5_2_eco.odb
read_constraints_on_tree $::env(SDC)
unset_case_analysis [get_ports scan_en]
# scan_en is static in both modes at sign-off and gets the whole period from the mean arrival, as
# in the clock tree and global route stages, or its tree shows here as a functional input path
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# timing on extracted wires
# The platform leaves M8 and M9 without resistance; they hold supply straps alone, so this
# touches no signal, but extraction wants a value on every layer.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
foreach scene $corners { read_spef -corner $scene $::env(BUILD)/6_final.spef }
report_top_insertion [slice_clock_pins_by_master $slice_master] \
  [read_slice_insertion $::env(SLICE_INSERTION)] $::env(BUILD)/reports/6_final.insertion.rpt 0
source flow/common/reports.tcl
