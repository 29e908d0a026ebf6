source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
read_spef $::env(BUILD)/6_final.spef
report_clock_insertion clk $::env(BUILD)/reports/6_final.insertion.rpt
source flow/common/reports.tcl
