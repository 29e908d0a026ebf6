source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

read_db $::env(BUILD)/3_place.odb
read_constraints $::env(SDC)
# layout times the shift paths too, so that they get their hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The platform estimates clock wires at about 51 ohm/um, more than any of its routing layers. The
# tree is routed on M4 to M6, so it is estimated as M5 (19 ohm/um), or the builder adds levels.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# clock tree
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
attach_macro_clocks $macro_clocks $::env(CTS_BUFFER)
global_connect

# timing on the built tree
# The port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_insertion clk $::env(BUILD)/reports/4_cts_tree.insertion.rpt

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
report_clock_insertion clk $::env(BUILD)/reports/4_cts.insertion.rpt
source flow/common/reports.tcl
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
