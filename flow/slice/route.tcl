source flow/common/platform.tcl
source flow/common/checks.tcl

read_db $::env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# detailed route
set reports $::env(BUILD)/reports
# the router writes its report only when violations are left
close [open $reports/5_route.drc.rpt w]
set layers [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer $::env(ROUTE_TOP_LAYER)]
detailed_route -output_drc $reports/5_route.drc.rpt {*}$layers -verbose 1

# A second call goes on from the first one's wires. The first stops once its count no longer
# falls, and on the slice the second took the count from 56 to 2.
detailed_route -output_drc $reports/5_route.drc.rpt {*}$layers -verbose 1
set report [open $reports/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set summary [open $reports/5_route.summary w]
puts $summary "router_violations $violations"
close $summary
puts "router_violations $violations"
write_db $::env(BUILD)/5_route.odb
