source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $::env(BUILD)/2_floorplan.odb
read_constraints $::env(SDC)
# layout times the shift paths too, so that they get their hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_COLUMNS) $::env(BUILD)/3_place.chains

# repair
# Ports get buffers first, so that every port has a cell of its own. Design repair then builds
# the scan_en and reset trees, and timing repair works on the ideal clock.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# checks and reports
estimate_parasitics -placement
check_macros
check_supplies
check_constrained
source flow/common/reports.tcl
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def

# routability estimate
# The global route runs after the database is written, so that the next stage starts from a
# placement without guides.
utl::teeStringBegin
global_route -allow_congestion -verbose
set said [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $said -> horizontal vertical overflow]} {
    error "congestion: no total in the global route's report"
}
set summary [open $reports/$::env(STAGE).summary a]
puts $summary "overflow $overflow"
close $summary
puts "overflow $overflow"
