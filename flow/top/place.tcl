source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/top/scan_stitch.tcl
source flow/top/port_flops.tcl
source flow/top/settings.tcl

read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(BUILD)/2_floorplan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# global placement, then every port register beside its pin
# The buffers that timing-driven placement hung on a port's path stay where its flop was, so the
# rest is placed again around the moved flops before they are let go.
set port_flops [find_port_flops $port_register_ports]
global_placement -timing_driven -density $place_density
place_port_flops $port_flops $port_register_inset FIRM
global_placement -incremental -density $place_density
foreach {port flop} $port_flops { $flop setPlacementStatus PLACED }

# scan chains
stitch_top_chains $slice_master $chains $slice_chains $::env(BUILD)/3_place.chains

# repair
# Ports get buffers first, so that every port has a cell of its own. Design repair then builds
# the scan_en and reset trees.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

# legalize, then repair again on legal places
# Repair puts the cells it builds between their pins, and on a path from a strip to the central
# channel that is over a slice. Legalization then drops each of them at the nearer edge of the
# slice, up to 77 um away, so a path crosses the slice row several times. The second repair sees
# the legal places and builds its cells beside them.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# checks and reports
estimate_parasitics -placement
check_supplies
check_constrained
source flow/common/reports.tcl
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
