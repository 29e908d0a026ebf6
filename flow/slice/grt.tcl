source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
# layout times the shift paths too, so that they get their hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route
set reports $::env(BUILD)/reports
file mkdir $reports
utl::teeStringBegin
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
set said [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $said -> horizontal vertical overflow]} {
    error "congestion: no total in the global route's report"
}
if {$overflow > 0} { error "congestion: the global route overflows by $overflow" }

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
global_route -end_incremental

# checks and reports
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
check_constrained
report_clock_insertion clk $reports/5_1_grt.insertion.rpt
source flow/common/reports.tcl
set summary [open $reports/$::env(STAGE).summary a]
puts $summary "overflow $overflow"
close $summary
write_db $::env(BUILD)/5_1_grt.odb
