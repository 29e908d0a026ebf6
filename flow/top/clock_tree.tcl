# one timing view of the routed slice per loaded corner
proc read_slice_libs {corners} {
  foreach corner $corners {
    set lib $::env(SLICE_VIEWS)/$::slice_master\_$corner.lib
    if {![file isfile $lib]} { error "clock: no slice view $lib" }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# The slice's insertion from its clk pin, per corner, from the report of its routed run: a dict of
# corner to {min mean max} in ps.
proc read_slice_insertion {file} {
  if {![file isfile $file]} { error "clock: no slice insertion report $file" }
  set handle [open $file]
  set insertion {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+all\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> corner low mean high]} {
      dict set insertion $corner [list $low $mean $high]
    }
  }
  close $handle
  foreach corner $::corners {
    if {![dict exists $insertion $corner]} { error "clock: $file gives no insertion at $corner" }
  }
  return $insertion
}

proc slice_clock_pins {net master} {
  set pins [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq $master ? $iterm : [continue]}
  }]
  if {[llength $pins] != 8} { error "clock: [llength $pins] slice clock pins on [$net getName], not 8" }
  return $pins
}

# the clock pins of the slices, wherever the tree has put them
proc slice_clock_pins_by_master {master} {
  set pins [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst findITerm clk] : [continue]}
  }]
  if {[llength $pins] != 8} { error "clock: [llength $pins] slices, not 8" }
  return $pins
}

proc iterm_microns {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the central channel: from the top of the south row to the bottom of the north row, in um
proc channel_box {master} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} { lappend high [$box yMin] } else { lappend low [$box yMax] }
  }
  list [expr {[tcl::mathfunc::max {*}$low] / $::dbu}] [expr {[tcl::mathfunc::min {*}$high] / $::dbu}]
}

# A tree buffer at a place in um, from a net (object or name) to a new clock net.
proc clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  if {![string match _* $input] && [$block findNet $input] ne "NULL"} { set input [$block findNet $input] }
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  $input setSigType CLOCK
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::clock_tree_cells $name
  return $inst
}

# Legal sites for the hand-placed cells, then they stay put and keep their size.
proc legalize_clock_buffers {} {
  detailed_placement
  foreach name $::clock_tree_cells {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
  set_dont_touch [get_cells $::clock_tree_cells]
}

proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  set head "([get_name [lindex [all_clocks] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

set clock_delay_cells {}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# clock pins of the top's own registers, clock gates left out
proc register_clock_pins {} {
  lmap pin [get_pins -of_objects [all_registers] -filter "is_clock && direction == input"] {
    set master [get_property [get_property $pin instance] ref_name]
    expr {[string match ICG* $master] || $master eq $::slice_master ? [continue] : $pin}
  }
}

proc slice_pin_objects {slice_pins} {
  lmap iterm $slice_pins { get_pins "[[$iterm getInst] getName]/clk" }
}

# Boxes of the regions that hold the top's cells, in um: the strips on the four sides, cut at the
# slice rows and columns, and the central channel, halved at the middle of the die. The north and
# south strips are cut at the middle of each channel between slice columns, because the sinks of
# a strip gather under each slice's pins. A tree over half the south strip, with its sinks in
# three groups up to 300 um apart, came out 8 to 11 buffers deep.
proc region_boxes {master} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? [$inst getBBox] : [continue]} }]
  set west [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / $::dbu}]
  set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / $::dbu}]
  set south [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / $::dbu}]
  set north [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / $::dbu}]
  set width [expr {[$die xMax] / $::dbu}]
  set height [expr {[$die yMax] / $::dbu}]
  set middle [expr {$width / 2.0}]
  lassign [channel_box $master] channel_low channel_high

  set lefts [lsort -real -unique [lmap box $boxes { expr {[$box xMin] / $::dbu} }]]
  set rights [lsort -real -unique [lmap box $boxes { expr {[$box xMax] / $::dbu} }]]
  set cuts [list 0]
  foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] { lappend cuts [expr {($right + $left) / 2.0}] }
  lappend cuts $width

  set regions [dict create \
    west [list 0 $south $west $north] \
    east [list $east $south $width $north] \
    channel_west [list $west $channel_low $middle $channel_high] \
    channel_east [list $middle $channel_low $east $channel_high]]
  for {set column 0} {$column < [llength $cuts] - 1} {incr column} {
    set x1 [lindex $cuts $column]
    set x2 [lindex $cuts [expr {$column + 1}]]
    dict set regions north_$column [list $x1 $north $x2 $height]
    dict set regions south_$column [list $x1 0 $x2 $south]
  }
  return $regions
}

proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $name }
  }
  error "clock: no region holds the sink at $x $y"
}

proc clamp_into {box x y} {
  lassign $box x1 y1 x2 y2
  list [expr {min(max($x, $x1 + 2.0), $x2 - 2.0)}] [expr {min(max($y, $y1 + 2.0), $y2 - 2.0)}]
}

# Repeaters from the root along the channel towards x; returns the net that reaches x.
proc feed_along_channel {region net x0 y x} {
  set steps [expr {int(floor(abs($x - $x0) / $::clock_repeater_distance))}]
  set direction [expr {$x < $x0 ? -1 : 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set at [expr {$x0 + $direction * $step * abs($x - $x0) / ($steps + 1)}]
    clock_buffer clkbuf_${region}_repeater_$step $at $y $net clknet_${region}_repeater_$step
    set net clknet_${region}_repeater_$step
  }
  return $net
}

# A branch is padded with tree buffers at its input until the mean arrival at its sinks, plus an
# offset, comes within the tolerance of the latest branch as first measured at the balancing
# corner. A target that moved with the latest branch would climb with every overshoot. The slice pins' offset is the
# slice's own mean insertion, so that a top register sees what a slice flop sees.
# On global routes each round of buffers is routed before the arrivals are taken again.
proc balance_branches {regions slice_pins slice_insertion {estimate placement}} {
  set scene $::clock_balance_corner
  set branches [dict create slices [list [slice_pin_objects $slice_pins] \
    [lindex [dict get $slice_insertion $scene] 1] {clkbuf_slices/A}]]
  # Every fifth sink of each region stands for it, and a region of under five sinks (a few
  # registers left in the central channel) by its first, or it is never padded.
  set counts {}
  foreach pin [register_clock_pins] {
    lassign [pin_microns $pin] x y
    set region [region_of $regions $x $y]
    dict incr counts $region
    if {[dict get $counts $region] % 5 != 1} continue
    dict lappend members $region $pin
  }
  dict for {region pins} $members {
    dict set branches $region [list $pins 0 [list clkbuf_${region}_feed/A]]
  }
  for {set added 0} {$added <= $::clock_delay_limit} {incr added} {
    set means {}
    dict for {name branch} $branches {
      lassign $branch pins offset
      dict set means $name [expr {[mean [lmap pin $pins { late_arrival $pin $scene }]] + $offset}]
    }
    if {!$added} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
    puts "clock: branch arrivals at $scene, [llength $::clock_delay_cells] buffers added: [dict map {name value} $means { format %.1f $value }]"
    set early [dict filter $means script {name value} { expr {$latest - $value > $::clock_balance_tolerance} }]
    if {![dict size $early]} return
    unset_dont_touch [get_cells $::clock_tree_cells]
    if {$estimate eq "global_routing"} { global_route -start_incremental }
    dict for {name value} $early {
      set loads [lindex [dict get $branches $name] 2]
      lassign [pin_microns [get_pins [lindex $loads 0]]] load_x load_y
      set buffer [insert_buffer -buffer_cell $::clock_buffer -load_pins $loads -location [list $load_x $load_y] \
        -buffer_name clkbuf_${name}_delay -net_name clknet_${name}_delay]
      lappend ::clock_tree_cells [get_name $buffer]
      lappend ::clock_delay_cells [get_name $buffer]
    }
    legalize_clock_buffers
    if {$estimate eq "global_routing"} { global_route -end_incremental }
    estimate_parasitics -$estimate
  }
  error "clock: the branches are not balanced after $::clock_delay_limit rounds"
}

proc pin_microns {pin} {
  iterm_microns [sta::sta_to_db_pin $pin]
}

# Insertion at the top's registers and the slice clock pins for each corner, and the flat
# estimate over both levels: a slice flop sees its pin's arrival plus the slice's own insertion.
# The clock stage stops on a flat insertion near the cap; later stages only report it.
proc report_top_insertion {slice_pins slice_insertion file {strict 1}} {
  set pins [slice_pin_objects $slice_pins]
  set registers [register_clock_pins]
  set out [open $file w]
  puts $out [format "%-6s %-16s %6s %8s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps skew_ps]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set top [lsort -real [lmap pin $registers { late_arrival $pin $scene }]]
    set at_pins [lsort -real [lmap pin $pins { late_arrival $pin $scene }]]
    lassign [dict get $slice_insertion $scene] inner_low inner_mean inner_high
    set flat_low [expr {min([lindex $top 0], [lindex $at_pins 0] + $inner_low)}]
    set flat_high [expr {max([lindex $top end], [lindex $at_pins end] + $inner_high)}]
    foreach {group values} [list registers $top slice_pins $at_pins] {
      puts $out [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $scene $group [llength $values] [lindex $values 0] \
        [mean $values] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    puts $out [format "%-6s %-16s %6s %8.1f %8.1f %8.1f %8.1f" $scene flat_estimate - $flat_low \
      [expr {[mean $at_pins] + $inner_mean}] $flat_high [expr {$flat_high - $flat_low}]]
    if {$scene eq $::clock_balance_corner && $flat_high > $::clock_insertion_cap - $::clock_insertion_margin} {
      set message "clock: flat insertion of [format %.1f $flat_high] ps at $scene leaves under $::clock_insertion_margin ps to the cap"
      puts $out $message
      if {$strict} {
        close $out
        error $message
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# inputs' early arrival moved by the port shift; scan_en is held at sign-off, so it keeps its own
proc shift_port_hold {shift} {
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}
  }]
  set_input_delay {*}[at_mean_arrival clk] -min $shift $inputs
}

# The constraints once more, now that the tree stands, in place of the clock of the build. The
# reset register of each slice also starts its scan chain, so one net reaches two pins of the
# slice's model, which the timer notes (STA-3792); that says nothing about the constraints.
proc read_constraints_on_tree {file} {
  delete_clock -all
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $file
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $said]
  set warnings [lsearch -all -inline -not -regexp $warnings {STA-(1122|3792)}]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $file, such as [lindex $warnings 0]"
  }
}
