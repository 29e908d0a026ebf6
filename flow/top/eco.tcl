source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

# Timing ECO on the routed top: the last setup and hold misses are repaired on extracted wires,
# routed again where cells changed, and extracted again, in rounds that are undone when they lose.
# The functional constraints stay as written, with scan_en held at 0, so that setup repair does
# not chase the shift enable, which sign-off holds in both modes; the scan inputs of the flops
# are still timed for hold in this mode.
read_lef $::env(SLICE_LEF)
read_slice_libs $corners
read_db $::env(BUILD)/5_route.odb
read_constraints_on_tree $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
shift_port_hold $port_hold_shift
# The platform leaves M8 and M9 without resistance; they hold supply straps alone.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $::env(BUILD)/reports
file mkdir $reports
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# worst slacks on this flow's own extraction; the timer takes it by a SPEF file
proc eco_slacks {tag} {
  extract_parasitics {*}$::extract_args
  write_spef $::env(BUILD)/5_2_eco.$tag.spef
  foreach scene $::corners { read_spef -corner $scene $::env(BUILD)/5_2_eco.$tag.spef }
  set line $tag
  foreach scene $::corners {
    append line [format "  %s setup %.1f hold %.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  puts "eco: $line"
  return $line
}

set before [eco_slacks before]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Skew on extracted wires. The central channel's registers arrived 50 to 60 ps sooner on extracted
# wires than on the global routes on which the branches were balanced, because the channel's
# routed clock wires are shorter than their estimated detours. The branch of the earliest
# register takes a tree buffer at its feed, is routed and extracted again, until the flat skew
# estimate meets the target or the branch's latest register would pass the latest of all.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_cells [lmap inst [$block getInsts] {
  expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set regions [region_boxes $slice_master]
set slice_pins [slice_clock_pins_by_master $slice_master]
set slice_insertion [read_slice_insertion $::env(SLICE_INSERTION)]
lassign [dict get $slice_insertion $clock_balance_corner] inner_low inner_mean inner_high
set pad_delay 0
for {set round 0} {$round < $clock_delay_limit} {incr round} {
  set arrivals {}
  foreach pin [register_clock_pins] {
    lassign [pin_microns $pin] x y
    dict lappend arrivals [region_of $regions $x $y] [late_arrival $pin $clock_balance_corner]
  }
  set at_pins [lmap pin [slice_pin_objects $slice_pins] { late_arrival $pin $clock_balance_corner }]
  set low [expr {[tcl::mathfunc::min {*}$at_pins] + $inner_low}]
  set high [expr {[tcl::mathfunc::max {*}$at_pins] + $inner_high}]
  set earliest slices
  dict for {region values} $arrivals {
    set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
    if {[tcl::mathfunc::min {*}$values] < $low} {
      set low [tcl::mathfunc::min {*}$values]
      set earliest $region
    }
  }
  puts [format "clock: flat skew %.1f ps at %s, earliest in %s" [expr {$high - $low}] $clock_balance_corner $earliest]
  if {$high - $low <= $clock_skew_target || $earliest eq "slices"} break
  if {$round && [tcl::mathfunc::max {*}[dict get $arrivals $earliest]] + $pad_delay > $high} break

  global_route -start_incremental
  unset_dont_touch [get_cells $clock_tree_cells]
  set feed clkbuf_${earliest}_feed/A
  lassign [pin_microns [get_pins $feed]] feed_x feed_y
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $feed] -location [list $feed_x $feed_y] \
    -buffer_name clkbuf_${earliest}_eco_$round -net_name clknet_${earliest}_eco_$round]
  lappend clock_tree_cells [get_name $buffer]
  lappend clock_delay_cells [get_name $buffer]
  legalize_clock_buffers
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations
  eco_slacks padded_$round
  set pad_delay [expr {[late_arrival [get_pins $feed] $clock_balance_corner] \
    - [late_arrival [get_pins [get_name $buffer]/A] $clock_balance_corner]}]
}

# The setup margin is against this flow's own extraction, which read the first routed top's worst
# setup path 9.7 ps worse than sign-off did (-22.2 against -12.5 ps). Hold keeps the margin and
# port shift of the earlier stages, so only what routing moved is repaired here.
set eco_setup_margin 5
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args $extract_args \
  -repair_args {-skip_last_gasp} \
  -hold_args {-hold_missed_only} \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $route_top_layer \
                 -droute_end_iter $route_iterations] \
  -skip_antennas

set after [eco_slacks after]
set cells_after [llength [[ord::get_db_block] getInsts]]

# the router's markers after the ECO
set violations [finish_route]
set summary [open $reports/5_2_eco.summary w]
puts $summary "before $before"
puts $summary "after $after"
puts $summary "cells_added [expr {$cells_after - $cells_before}]"
puts $summary "clock_buffers_added [llength $clock_delay_cells]"
puts $summary "router_violations $violations"
close $summary
puts "router_violations $violations"
if {$violations > 0} { error "eco: $violations router markers left after the ECO" }

check_placement -verbose
write_db $::env(BUILD)/5_2_eco.odb
