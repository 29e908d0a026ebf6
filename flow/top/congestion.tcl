# Global route of the placed top, then the use of the horizontal tracks where the bus strips and
# the central channel pass each slice column: the wires that cross a cut against the tracks there.

source flow/common/platform.tcl
source flow/top/settings.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(BUILD)/3_place.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $::env(BUILD)/reports
file mkdir $reports
global_route -verbose -allow_congestion -congestion_report_file $reports/3_congestion.markers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { lappend slices [$inst getBBox] }
}
set north_top [$die yMax]
set north_bottom [tcl::mathfunc::max {*}[lmap box $slices { $box yMax }]]
set south_top [tcl::mathfunc::min {*}[lmap box $slices { $box yMin }]]
set south_bottom [$die yMin]
set upper [lmap box $slices { if {[$box yMin] > ($north_top + $south_bottom) / 2} { $box yMin } else continue }]
set lower [lmap box $slices { if {[$box yMax] < ($north_top + $south_bottom) / 2} { $box yMax } else continue }]
set channel_top [tcl::mathfunc::min {*}$upper]
set channel_bottom [tcl::mathfunc::max {*}$lower]
set cuts [lsort -integer -unique [lmap box $slices { expr {([$box xMin] + [$box xMax]) / 2} }]]

# horizontal layers and their track pitch
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] < [[$tech findLayer $min_routing_layer] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} continue
  set grid [$block findTrackGrid $layer]
  set origins [$grid getGridY]
  dict set layers [$layer getName] [expr {([lindex $origins end] - [lindex $origins 0]) / double([llength $origins] - 1)}]
}

set report [open $reports/3_congestion.rpt w]
puts $report [format "%-8s %10s %8s %8s %8s %6s" region cut_x_um layers wires tracks use_pct]
foreach {region bottom top} [list north $north_bottom $north_top channel $channel_bottom $channel_top south $south_bottom $south_top] {
  foreach cut $cuts {
    set wires 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![dict exists $layers [[$guide getLayer] getName]]} continue
        if {[$box xMin] > $cut || [$box xMax] < $cut} continue
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        incr wires
        break
      }
    }
    set tracks 0
    dict for {name pitch} $layers { incr tracks [expr {int(($top - $bottom) / $pitch)}] }
    puts $report [format "%-8s %10.1f %8s %8d %8d %6.1f" $region [ord::dbu_to_microns $cut] [join [dict keys $layers] ,] \
      $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}
close $report
puts [exec cat $reports/3_congestion.rpt]
