# Writes the bump feed points of both rails into the [power] table that ends the sign-off
# configuration. Bumps of each rail stand bump_pitch apart, the two rails staggered by half a
# pitch. A pad touches every M9 strap of its rail that it covers along the pad's whole height,
# so each such strap gets three points, at the pad's centre line and 2 um inside its two edges.

source flow/top/settings.tcl
read_db $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# strap centres on the bump layer
proc strap_centers {net_name} {
  global max_supply_layer
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $max_supply_layer} continue
      lappend centers [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  lsort -real -unique $centers
}

proc bump_sites {offset} {
  global bump_pitch bump_pad die_width die_height
  set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch))}]
  set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch))}]
  set x0 [expr {($die_width - $columns * $bump_pitch) / 2}]
  set y0 [expr {($die_height - $rows * $bump_pitch) / 2}]
  set sites {}
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      set x [expr {$x0 + $column * $bump_pitch + $offset}]
      set y [expr {$y0 + $row * $bump_pitch + $offset}]
      if {$x - $bump_pad / 2 < 0 || $x + $bump_pad / 2 > $die_width} continue
      if {$y - $bump_pad / 2 < 0 || $y + $bump_pad / 2 > $die_height} continue
      lappend sites [list $x $y]
    }
  }
  return $sites
}

set lines {}
foreach net {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
  set straps [strap_centers $net]
  if {![llength $straps]} { error "bump_sources: $net has no strap on $max_supply_layer" }
  set points {}
  set bumps 0
  foreach site [bump_sites $offset] {
    lassign $site x y
    set under 0
    set reach [expr {$bump_pad / 2 - 2.0}]
    foreach strap $straps {
      if {abs($strap - $x) > $bump_pad / 2} continue
      foreach offset [list -$reach 0 $reach] {
        lappend points [format {["%s", %.3f, %.3f]} $max_supply_layer $strap [expr {$y + $offset}]]
      }
      incr under
    }
    if {!$under} { error "bump_sources: no $net strap under the bump at $x $y" }
    incr bumps
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "bump_sources: $net has $bumps bumps and [llength $points] feed points"
}

# replace the table at the end of the configuration
set config $::env(SIGNOFF_CONFIG)
set file [open $config]
set text [read $file]
close $file
set marker "\[power\]"
set at [string first $marker $text]
if {$at < 0} { error "bump_sources: no $marker table in $config" }
set head [string range $text 0 [expr {$at - 1}]]
set note "# bump feed points, written by make bumps-top (flow/top/bump_sources.tcl) from the floorplan"
set file [open $config w]
puts $file "$head$marker\n$note\n[join $lines \n]"
close $file
