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
