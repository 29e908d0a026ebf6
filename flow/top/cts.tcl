source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

read_lef $::env(SLICE_LEF)
read_slice_libs $corners
read_db $::env(BUILD)/3_place.odb
read_constraints $::env(SDC)
# layout times the shift paths too, so that they get their hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# the tree is estimated as M5, as in the slice; the platform's clock estimate is an M3 figure
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# the slice's own insertion, as its routed run measured it
set slice_insertion [read_slice_insertion $::env(SLICE_INSERTION)]
puts "clock: slice insertion $slice_insertion"

# trunk, root and slice branches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set slice_pins [slice_clock_pins $clock_net $slice_master]
set register_pins [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $slice_master ? $iterm : [continue]}
}]
foreach iterm [concat $slice_pins $register_pins] { $iterm disconnect }

lassign [channel_box $slice_master] channel_low channel_high
set channel_y [expr {($channel_low + $channel_high) / 2.0}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / $dbu}]
set pin_xs [lsort -real -unique [lmap iterm $slice_pins { lindex [iterm_microns $iterm] 0 }]]
if {[llength $pin_xs] != 4} { error "clock: slice clock pins stand in [llength $pin_xs] columns, not 4" }
set root_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2.0}]

# The trunk buffer sits in the north strip under the pin, and its wire runs down the channel
# between the second and third slice columns to the root in the central channel.
set trunk [clock_buffer clkbuf_trunk $port_x [expr {$port_y - 4.0}] $clock_net clknet_trunk]
set root [clock_buffer clkbuf_root $root_x $channel_y clknet_trunk clknet_root]

# Each branch stands midway between two slice columns and feeds a tap in the channel at each
# column, and a tap drives the clock pins of the north and south slice of its column, which face
# each other 12 um apart across the channel. With one buffer for four pins the pins saw 240 ps of
# slew.
# Every branch starts at a buffer of its own beside the root, so that the root drives short
# stubs alone and a branch can be padded there.
clock_buffer clkbuf_slices [expr {$root_x - 2.0}] $channel_y clknet_root clknet_slices
foreach side {west east} columns [list [lrange $pin_xs 0 1] [lrange $pin_xs 2 3]] {
  set x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
  clock_buffer clkbuf_slices_$side $x $channel_y clknet_slices clknet_slices_$side
  foreach column $columns {
    set index [lsearch -exact $pin_xs $column]
    clock_buffer clkbuf_slice_column_$index $column $channel_y clknet_slices_$side clknet_slice_column_$index
    set column_net [$block findNet clknet_slice_column_$index]
    foreach iterm $slice_pins {
      if {[lindex [iterm_microns $iterm] 0] == $column} { $iterm connect $column_net }
    }
  }
}

# register branches
# The top's registers lie in the north and south bus strips, the ingest strip on the west, the
# emit strip on the east and the central channel, which are cut into twelve regions. Each region
# gets a root of its own, midway along the spread of its sinks and at their mean height, fed from
# the root along the channel with a repeater every clock_repeater_distance, and then up or down
# in one span. One tree over the whole die from the root was 12 to 19 buffers deep.
set regions [region_boxes $slice_master]
set sinks {}
foreach iterm $register_pins {
  dict lappend sinks [region_of $regions {*}[iterm_microns $iterm]] $iterm
}
dict for {region members} $sinks {
  set xs [lmap iterm $members { lindex [iterm_microns $iterm] 0 }]
  set ys [lmap iterm $members { lindex [iterm_microns $iterm] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  lassign [clamp_into [dict get $regions $region] $x [mean $ys]] x y
  clock_buffer clkbuf_${region}_feed [expr {$root_x + 2.0}] $channel_y clknet_root clknet_${region}_feed
  set feed [feed_along_channel $region clknet_${region}_feed $root_x $channel_y $x]
  clock_buffer clkbuf_region_$region $x $y $feed clknet_region_$region
  set region_net [$block findNet clknet_region_$region]
  foreach iterm $members { $iterm connect $region_net }
  puts [format "clock: %s region, %d sinks, root at %.1f %.1f" $region [llength $members] $x $y]
}
legalize_clock_buffers

# register trees
# The builder would rebuild the hand-placed trunk and branches too, so for the build alone a
# clock is defined at each region's root. Gated branches are balanced against the rest, since
# the builder counts the time behind the clock gates. The regions' trees are built as fast as
# they can be and balanced afterwards by padding at the root, since one tree waiting for another
# made the north strip's 110 ps later.
set period [get_property [get_clocks clk] period]
delete_clock -all
foreach region [dict keys $sinks] {
  create_clock -name build_$region -period $period [get_pins clkbuf_region_$region/Y]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -no_tree_balance
global_connect

# timing on the built tree
# The port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
read_constraints_on_tree $::env(SDC)
unset_case_analysis [get_ports scan_en]
# Case analysis holds scan_en constant in both modes at sign-off. It is left free here only so
# that shift paths get their hold repair, so its own tree is given the whole period from the
# mean arrival rather than the functional input budget. The delay keeps the reference pin of the
# constraints: without it scan_en counted from time 0, and hold repair hung chains of up to 443 ps
# on its way to every scan flop.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance: a top register must see the slice pin's arrival plus the slice's own mean insertion.
# Every branch but the latest gets tree buffers at its input until it lands there.
balance_branches $regions $slice_pins $slice_insertion

# the port budgets follow the balanced tree's mean arrival
read_constraints_on_tree $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
shift_port_hold $port_hold_shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_insertion $slice_pins $slice_insertion $::env(BUILD)/reports/4_cts_tree.insertion.rpt

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# checks and reports
estimate_parasitics -placement
check_supplies
check_constrained
report_top_insertion $slice_pins $slice_insertion $::env(BUILD)/reports/4_cts.insertion.rpt
source flow/common/reports.tcl
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
