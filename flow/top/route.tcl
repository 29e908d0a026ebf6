source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

read_lef $::env(SLICE_LEF)
read_slice_libs $corners
read_db $::env(BUILD)/5_1_grt.odb
read_constraints_on_tree $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# detailed route
# M8 and M9 carry the supply alone, so signals stop at M7.
set reports $::env(BUILD)/reports
file mkdir $reports
# the router writes its report only when violations are left
close [open $reports/5_route.drc.rpt w]
set layers [list -bottom_routing_layer $min_routing_layer -top_routing_layer $route_top_layer]
detailed_route -output_drc $reports/5_route.drc.rpt {*}$layers -droute_end_iter $route_iterations -verbose 1

# A second call goes on from the first one's wires, as in the slice, where it took the count
# from 56 to 2.
detailed_route -output_drc $reports/5_route.drc.rpt {*}$layers -droute_end_iter $route_iterations -verbose 1
set report [open $reports/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set summary [open $reports/5_route.summary w]
puts $summary "router_violations $violations"
close $summary
puts "router_violations $violations"
write_db $::env(BUILD)/5_route.odb
