source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

read_lef $::env(SLICE_LEF)
read_slice_libs $corners
read_db $::env(BUILD)/4_cts.odb
read_constraints_on_tree $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
shift_port_hold $port_hold_shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# a whole global route, which stops on overflow
proc route_all {report} {
  utl::teeStringBegin
  global_route -congestion_report_file $report -verbose
  set said [utl::teeStringEnd]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $said -> horizontal vertical overflow]} {
    error "congestion: no total in the global route's report"
  }
  if {$overflow > 0} { error "congestion: the global route overflows by $overflow" }
  return $overflow
}

# global route
set reports $::env(BUILD)/reports
file mkdir $reports
route_all $reports/5_1_grt.congestion.rpt

# balance on the global routes
# The clock of the channel's regions and of the ingest and emit strips came 31 to 60 ps later on
# the global routes than on the estimate of the clock stage, and the registers spread over
# 120 ps, so the branches are padded again to the latest of them as routed.
estimate_parasitics -global_routing
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_tree_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set slice_insertion [read_slice_insertion $::env(SLICE_INSERTION)]
balance_branches [region_boxes $slice_master] [slice_clock_pins_by_master $slice_master] $slice_insertion global_routing
report_top_insertion [slice_clock_pins_by_master $slice_master] $slice_insertion $reports/5_1_grt_tree.insertion.rpt 0

# repair on the global routes
# Routed wires gave some nets up to a fifth more slew than their global routes, and four nets
# from a slice's output pins passed the 320 ps limit on the routed top, so design repair keeps a
# margin here.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# Only the ends below the hold margin are padded. Without -hold_missed_only, 141 ends that missed
# the margin by 5 ps at most took 2,324 buffers, as the repair kept slack in hand at the others.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
global_connect
detailed_placement
global_route -end_incremental

# The incremental update reports the overflow that it starts from but not where it ends, so the
# guides for the router come from a whole route again. That route moves wires enough to lose
# about 12 ps of hold, which a second hold repair and route take back.
set overflow [route_all $reports/5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
set overflow [route_all $reports/5_1_grt.congestion.rpt]

# checks and reports
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
check_constrained
report_top_insertion [slice_clock_pins_by_master $slice_master] $slice_insertion $reports/5_1_grt.insertion.rpt 0
source flow/common/reports.tcl
set summary [open $reports/$::env(STAGE).summary a]
puts $summary "overflow $overflow"
close $summary
write_db $::env(BUILD)/5_1_grt.odb
