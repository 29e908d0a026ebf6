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
# The first pass put the spill merge's chain ends and late link in the west of the central
# channel, near the late queue, and the spill port's data and ready paths crossed the die twice.
# They are held in the emit strip beside the spill pins, where the merge's last cycle belongs.
set spill_pins [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[string match m_axis_spill_* [$bterm getName]] ? [$bterm getBBox] : [continue]}
}]
set spill_low [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $spill_pins { $box yMin }]]]
set spill_high [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $spill_pins { $box yMax }]]]
set spill_east [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]] - $port_register_inset - 4.0}]
set spill_side [place_in_box [registers_named $spill_side_registers] \
  [list [expr {$spill_east - $spill_side_width}] $spill_low $spill_east $spill_high] FIRM]
# Without the central channel, global placement pulled the pane control's credit counts and the
# gates that form the queues' write data into the strips, between the queues of both rows. Stage
# 1's hold then ran out to both strips and back in one cycle, and the write buses ran around the
# die through the north, emit and south strips. Both are held beside stage 1, at the east side of
# the ingest strip, so that each bus and credit return crosses the die once.
set slice_boxes [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getBBox] : [continue]}
}]
set slice_west [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMin }]]]
set slice_south [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMin }]]]
set slice_north [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMax }]]]
set ingest_east [expr {$slice_west - $slice_halo - 1.0}]
set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]] / 2.0}]
lassign $pane_box_size pane_width pane_height
set pane_side [place_in_box [concat [registers_named $credit_registers] \
  [cells_across_strips $queue_registers [ord::microns_to_dbu $slice_south] [ord::microns_to_dbu $slice_north]]] \
  [list [expr {$ingest_east - $pane_width}] [expr {$middle - $pane_height / 2.0}] $ingest_east \
    [expr {$middle + $pane_height / 2.0}]] FIRM]
global_placement -incremental -density $place_density
foreach {port flop} $port_flops { $flop setPlacementStatus PLACED }
foreach inst [concat $spill_side $pane_side] { $inst setPlacementStatus PLACED }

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
