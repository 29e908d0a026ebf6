source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

# the slice as a hardened block
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)
source $platform/setRC.tcl

# outline from the slice abstract
set db [ord::get_db]
set block [ord::get_db_block]
set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} { error "floorplan: no master $slice_master" }
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set site_master [[$db findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
proc snap {value step} { expr {round($value / $step) * $step} }

# The channel is cut down to whole rows, so that snapping never widens it past its setting.
set strip_rows [expr {round(($strip_height - $core_margin) / $row_height)}]
set channel_rows [expr {int(floor($center_channel / $row_height))}]
set south_y [expr {$core_margin + $strip_rows * $row_height}]
set north_y [expr {$south_y + $slice_height + $channel_rows * $row_height}]
set die_height [expr {$north_y + $slice_height + $strip_rows * $row_height + $core_margin}]
set die_width [snap [expr {$aspect_ratio * $die_height}] $site_width]
set side_strips [expr {$die_width - 4 * $slice_width - 3 * $slice_channel}]
if {$side_strips < 2 * $strip_height} { error "floorplan: the slices leave only $side_strips um for the ingest and emit strips" }
set ingest_width [expr {$ingest_share * $side_strips}]
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, ingest strip %.3f um, emit strip %.3f um" \
  $die_width $die_height $slice_width $slice_height $ingest_width [expr {$side_strips - $ingest_width}]]

initialize_floorplan -site [$site_master getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# slices, north row R0 and south row MX
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {\[([0-9]+)} [$inst getName] -> index]} { error "floorplan: no slice index in [$inst getName]" }
  lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} { error "floorplan: found [llength $slices] slices, expected 8" }
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [snap [expr {$ingest_width + $column * ($slice_width + $slice_channel)}] $site_width]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# every slice inside the core, on the grid, apart from the others and turned for its row
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach entry $slices {
  lassign $entry index inst
  set box [$inst getBBox]
  set name [$inst getName]
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} { error "floorplan: $name is turned [$inst getOrient], not $wanted" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { error "floorplan: $name is off the manufacturing grid" }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps $other"
    }
  }
  lappend placed $name $box
  puts [format "floorplan: slice %d at %.3f %.3f %s" $index [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# keep-outs around the slices and over the channels between them
proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  blockage [expr {$x1 - $slice_halo}] [expr {$y1 - $slice_halo}] [expr {$x2 + $slice_halo}] [expr {$y2 + $slice_halo}]
  if {[lindex $entry 0] % 4 != 3} {
    set next [[[lindex [lindex $slices [expr {[lindex $entry 0] + 1}]] 1] getBBox] xMin]
    blockage $x2 [expr {$y1 - $slice_halo}] [ord::dbu_to_microns $next] [expr {$y2 + $slice_halo}]
  }
}

# The central channel carries the late spills and the clock, and the top's logic belongs in the
# strips. Global placement filled the channel with a command queue of the south row and put the
# next one in the emit strip, which overflowed the channel's tracks, so a soft blockage keeps
# global placement out of it. Repair and the clock tree still place their buffers there.
set channel_x1 [expr {[ord::dbu_to_microns [[[lindex $slices 0 1] getBBox] xMin]] - $slice_halo}]
set channel_x2 [expr {[ord::dbu_to_microns [[[lindex $slices 3 1] getBBox] xMax]] + $slice_halo}]
set channel [blockage $channel_x1 [expr {$south_y + $slice_height}] $channel_x2 $north_y]
$channel setSoft

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $row_min_width

# pins
source flow/top/pins.tcl

# power grid
source flow/top/pdn.tcl

# scan flops
replace_scan_flops

# checks and results
check_supplies
write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
