# Moves the flop behind each data port next to its pin, after global placement. Only flops that
# the port reaches through buffers and inverters alone are taken, and they are looked up before
# placement, whose timing repair hangs buffers of its own on the ports. Detailed placement then
# makes them legal.

proc follow_through {iterm} {
  # the flop behind a chain of buffers and inverters, or ""
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} { return $inst }
  if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
  return $inst
}

proc port_flop {bterm} {
  set net [$bterm getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 12} {
    incr depth
    if {[$bterm getIoType] eq "OUTPUT"} {
      set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      if {[llength $drivers] != 1} { return "" }
      set inst [follow_through [lindex $drivers 0]]
      if {$inst eq ""} { return "" }
      if {[[$inst getMaster] isSequential]} { return $inst }
      set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      set net [[lindex $inputs 0] getNet]
    } else {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1} { return "" }
      set inst [follow_through [lindex $loads 0]]
      if {$inst eq ""} { return "" }
      if {[[$inst getMaster] isSequential]} { return $inst }
      set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      set net [[lindex $outputs 0] getNet]
    }
  }
  return ""
}

# the flop of each port, found before placement adds buffers
proc find_port_flops {patterns} {
  set found {}
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set wanted 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted 1 } }
    if {!$wanted} continue
    set flop [port_flop $bterm]
    if {$flop eq ""} { lappend missing $name } else { lappend found $bterm $flop }
  }
  puts "port_flops: [expr {[llength $found] / 2}] ports with a lone flop, [llength $missing] without: [lrange $missing 0 9]"
  return $found
}

proc place_port_flops {pairs inset status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $inset]
  foreach {bterm flop} $pairs {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $reach), [$core xMax] - $reach - [[$flop getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $reach), [$core yMax] - $reach)}]
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
}

# Registers whose names match a pattern, in the order of their names.
proc registers_named {patterns} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend named [list $name $inst]
        break
      }
    }
  }
  if {![llength $named]} { error "port_flops: no register matches $patterns" }
  lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}

# The bus strips that a cell's fan-out cone reaches at registers of a pattern: 1 for the south
# strip (below low, in dbu), 2 for the north strip (above high), 3 for both.
proc cone_strips {inst pattern low high} {
  global cone_strips_of
  set id [$inst getId]
  if {[info exists cone_strips_of($id)]} { return $cone_strips_of($id) }
  set cone_strips_of($id) 0
  set strips 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      set master [$other getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {![string match $pattern [$other getName]]} continue
        set y [lindex [$load getAvgXY] 2]
        if {$y < $low} { set strips [expr {$strips | 1}] } elseif {$y > $high} { set strips [expr {$strips | 2}] }
      } else {
        set strips [expr {$strips | [cone_strips $other $pattern $low $high]}]
      }
      if {$strips == 3} break
    }
  }
  set cone_strips_of($id) $strips
  return $strips
}

# Logic cells whose cone reaches both strips: the gates that form the buses that the pane control
# broadcasts to the command queues of both rows, with the logic that synthesis shared between
# queues.
proc cells_across_strips {pattern low high} {
  global cone_strips_of
  array unset cone_strips_of
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[cone_strips $inst $pattern $low $high] == 3} { lappend found $inst }
  }
  return $found
}

# Cells held on a grid in a box (um), in the order given, so that bits of one word stand
# together.
proc place_in_box {insts box status} {
  lassign $box x1 y1 x2 y2
  set count [llength $insts]
  set columns [expr {max(1, int(ceil(sqrt($count * ($x2 - $x1) / ($y2 - $y1)))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set step_x [expr {($x2 - $x1) / $columns}]
  set step_y [expr {($y2 - $y1) / $rows}]
  set position 0
  foreach inst $insts {
    set x [expr {$x1 + ($position / $rows) * $step_x}]
    set y [expr {$y1 + ($position % $rows) * $step_y}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus $status
    incr position
  }
  puts [format "port_flops: %d cells held in %.1f %.1f %.1f %.1f" $count $x1 $y1 $x2 $y2]
  return $insts
}
