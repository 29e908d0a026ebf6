# ingest on the west edge, emit and spill on the east edge, clk in the middle of the north edge,
# each chain's scan ports beside its slice

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc track {value layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} { set origins [$grid getGridX] } else { set origins [$grid getGridY] }
  set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
  set first [lindex $origins 0]
  set dbu [ord::microns_to_dbu $value]
  ord::dbu_to_microns [expr {$first + round(double($dbu - $first) / $pitch) * $pitch}]
}

proc spread_side {ports edge_x from_y to_y layer} {
  global pin_length
  set step [expr {($to_y - $from_y) / max(1, [llength $ports] - 1)}]
  set y $from_y
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $edge_x [track $y $layer y]] -pin_size [list $pin_length 0.024]
    set y [expr {$y + $step}]
  }
}

proc edge_pin {port x edge_y layer width} {
  global pin_length
  place_pin -pin_name $port -layer $layer -location [list [track $x $layer x] $edge_y] -pin_size [list $width $pin_length]
}

set west_x [expr {$pin_length / 2}]
set east_x [expr {$die_width - $pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
set south_y [expr {$pin_length / 2}]

# ingest
set ingest [concat s_axis_ingest_tready s_axis_ingest_tvalid [bus_bits s_axis_ingest_tdata 512]]
spread_side $ingest $west_x [expr {$die_height - $strip_height}] $strip_height $side_pin_layer

# emit and spill
set emit [concat m_axis_emit_tready m_axis_emit_tvalid m_axis_emit_tlast [bus_bits m_axis_emit_tkeep 32] [bus_bits m_axis_emit_tdata 256]]
set spill [concat m_axis_spill_tready m_axis_spill_tvalid [bus_bits m_axis_spill_tdata 128]]
set east_split [expr {$strip_height + ($die_height - 2 * $strip_height) * [llength $spill] / double([llength $emit] + [llength $spill])}]
spread_side $emit $east_x [expr {$die_height - $strip_height}] [expr {$east_split + 2.0}] $side_pin_layer
spread_side $spill $east_x [expr {$east_split - 2.0}] $strip_height $side_pin_layer

# clock, reset and scan enable
set middle [expr {$die_width / 2}]
edge_pin clk $middle $north_y $clock_pin_layer 0.032
edge_pin rst_n [expr {$middle - 4.0}] $north_y $edge_pin_layer 0.024
edge_pin scan_en [expr {$middle + 4.0}] $north_y $edge_pin_layer 0.024

# scan chains
foreach entry $slices {
  lassign $entry index inst
  set box [$inst getBBox]
  set center [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set edge_y [expr {$index < 4 ? $north_y : $south_y}]
  edge_pin "scan_in\[$index\]" [expr {$center - 2.0}] $edge_y $edge_pin_layer 0.024
  edge_pin "scan_out\[$index\]" [expr {$center + 2.0}] $edge_y $edge_pin_layer 0.024
}
