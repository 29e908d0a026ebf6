source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source $::env(ECO_HOOKS)

read_db $::env(BASE_BUILD)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

proc is_fill {inst} { return [string match FILLER* [[$inst getMaster] getName]] }
proc register_instance {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    return $inst
}
# the instance nearest to a point, within reach, or "" if none is
proc nearest_instance {candidates x y {reach 1e300}} {
    set nearest ""
    set best $reach
    foreach candidate $candidates {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    return $nearest
}
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"] }
    return [$iterm getNet]
}

# the base as it stands
set base {}
set base_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend base_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set base_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend base_flops $inst }
}

# netlist update
eco_begin
puts "eco: [eco_take_netlist $::env(ECO_SCAN_NETLIST)] nets changed by the netlist update"
proc new_cells {block base} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base [$inst getName]] && ![is_fill $inst]} { lappend cells $inst }
    }
    return $cells
}

# An inverter behind a new gate that feeds nothing else is taken into the gate, as its complement.
set complements {AND NAND NAND AND OR NOR NOR OR XOR XNOR XNOR XOR AO AOI AOI AO OA OAI OAI OA}
set absorbed 0
foreach inst [new_cells $block $base] {
    if {![string match INVx* [[$inst getMaster] getName]]} continue
    set input [output_net $inst A]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} continue
    set driver [[net_driver $input] getInst]
    if {[dict exists $base [$driver getName]]} continue
    if {![regexp {^([A-Z]+?)([0-9]*)x[0-9a-z]+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind inputs vt]} continue
    if {![dict exists $complements $kind]} continue
    set twin NULL
    foreach drive {1 2 3} {
        set twin [$db findMaster "[dict get $complements $kind]${inputs}x${drive}_ASAP7_75t_$vt"]
        if {$twin ne "NULL"} break
    }
    if {$twin eq "NULL"} continue
    set output [output_net $inst Y]
    $driver swapMaster $twin
    set driver_output [net_driver $input]
    odb::dbInst_destroy $inst
    $driver_output disconnect
    $driver_output connect $output
    odb::dbNet_destroy $input
    incr absorbed
}
puts "eco: $absorbed inverters taken into their gates"

# New ties share the nearest tie of their kind within reach, so that the update adds few.
set tie_reach [expr {15 * [$block getDbUnitsPerMicron]}]
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && [dict exists $base [$inst getName]]} { dict lappend ties $master $inst }
}
set shared 0
foreach inst [new_cells $block $base] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    lassign [$inst getLocation] x y
    set nearest [nearest_instance [expr {[dict exists $ties $master] ? [dict get $ties $master] : {}}] $x $y $tie_reach]
    if {$nearest eq ""} {
        dict lappend ties $master $inst
        continue
    }
    set from [output_net $inst [expr {[string match TIEHI* $master] ? "H" : "L"}]]
    set to [output_net $nearest [expr {[string match TIEHI* $master] ? "H" : "L"}]]
    foreach iterm [$from getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $to
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $from
    incr shared
}
puts "eco: $shared new ties share a nearby tie"

# record saturation
# Each write-data tree of the record buffer starts at an inverter behind its e4_record bit. That
# inverter becomes a NAND with the inverted saturation of its field, so the trees stay as they are.
# The sum's carry out comes from the top bits of both operands and of the sum.
proc place_cell {inst inputs} {
    set xs 0
    set ys 0
    foreach net $inputs {
        lassign [[[net_driver $net] getInst] getLocation] x y
        incr xs $x
        incr ys $y
    }
    $inst setLocation [expr {$xs / [llength $inputs]}] [expr {$ys / [llength $inputs]}]
    $inst setPlacementStatus PLACED
}
proc add_cell {block master name inputs} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set pins [lrange {A B C} 0 [expr {[llength $inputs] - 1}]]
    foreach pin $pins input $inputs { [$inst findITerm $pin] connect $input }
    [$inst findITerm Y] connect $net
    place_cell $inst $inputs
    return $net
}
set marker [output_net [register_instance $block {e4_record[122]$_DFF_P_}] QN]
set sum_high [output_net [register_instance $block {e4_record_sum_high$_DFF_P_}] QN]
set totals_top [output_net [register_instance $block {e4_record_sum_tops[1]$_DFF_P_}] QN]
set closing_top [output_net [register_instance $block {e4_record_sum_tops[0]$_DFF_P_}] QN]
set sum_top [output_net [register_instance $block {e4_record[76]$_DFF_P_}] QN]
set count_over [output_net [register_instance $block {e4_record_count_over$_DFF_P_}] QN]

# the inverters behind a bit, through the buffers that hold repair put in
proc write_roots {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INVx* $master]} {
            lappend roots $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            lappend roots {*}[write_roots [output_net $inst Y]]
        } else {
            error "eco: [$net getName] feeds [$inst getName] ($master), not the inverter of a write-data tree"
        }
    }
    return $roots
}
set roots {}
for {set bit 45} {$bit <= 92} {incr bit} {
    set found [write_roots [output_net [register_instance $block "e4_record\[$bit\]\$_DFF_P_"] QN]]
    if {![llength $found]} { error "eco: e4_record\[$bit\] reaches no write-data tree" }
    foreach inst $found { lappend roots $bit $inst }
}
set sum_bit [add_cell $block INVx1_ASAP7_75t_R eco_record_sum_top [list $sum_top]]
set no_carry [add_cell $block MAJx2_ASAP7_75t_R eco_record_no_carry [list $totals_top $closing_top $sum_bit]]
set sum_over [add_cell $block NAND2x1_ASAP7_75t_R eco_record_sum_over [list $sum_high $no_carry]]
set sum_not_full [add_cell $block NAND2x1_ASAP7_75t_R eco_record_sum_not_full [list $marker $sum_over]]
set count_bit [add_cell $block INVx1_ASAP7_75t_R eco_record_count_over [list $count_over]]
set count_not_full [add_cell $block NAND2x1_ASAP7_75t_R eco_record_count_not_full [list $marker $count_bit]]
# an inverter can't change master into a gate with one pin more, so a NAND of its name replaces it
set write_roots {}
foreach {bit inst} $roots {
    regexp {INVx([0-9]+)} [[$inst getMaster] getName] -> drive
    set master [expr {$drive >= 2 ? "NAND2x2_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
    set name [$inst getName]
    set location [$inst getLocation]
    set input [output_net $inst A]
    set output [output_net $inst Y]
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect [expr {$bit <= 76 ? $sum_not_full : $count_not_full}]
    [$gate findITerm Y] connect $output
    $gate setLocation {*}$location
    lappend write_roots $gate
}
puts "eco: [expr {[llength $roots] / 2}] write-data roots saturate the record"

# new clock gates
# A new gate adds its own delay and an unbuffered net ahead of its registers, so it takes its clock
# two levels above the leaf that the update gave it, sits at the centre of its registers and is
# sized up.
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
foreach inst [new_cells $block $base] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [[output_net $inst GCLK] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        incr count
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set net $leaf
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL"} break
        set net $above
    }
    $clock_pin disconnect
    $clock_pin connect $net
    $inst swapMaster $gate_master
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    puts "eco: clock gate [$inst getName] takes [$net getName], $level levels above [$leaf getName], for $count registers"
}

# New flops on the free clock go to the nearest leaf of its tree. The update may hang one on a net
# of the tree that still feeds buffers, whose clock comes about 100 ps early.
proc feeds_clock_cells {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]] && ![feeds_clock_cells [output_net $inst Y]]} { lappend leaves $inst }
}
foreach inst [new_cells $block $base] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![string match clknet_*_clk [$net getName]] || ![feeds_clock_cells $net]} continue
    lassign [$inst getLocation] x y
    set nearest [output_net [nearest_instance $leaves $x $y] Y]
    $clock_pin disconnect
    $clock_pin connect $nearest
    puts "eco: [$inst getName] clocked from leaf [$nearest getName] in place of [$net getName]"
}

# new flops into the nearest chain position
# Each new flop leaves the place that the netlist gave it in its chain and follows the nearest base
# flop. A link of a chain may run through the buffers of hold repair, which move with it.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength [scan_loads [output_net $inst Y]]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc move_scan_loads {from to} {
    foreach iterm [scan_loads $from] {
        $iterm disconnect
        $iterm connect $to
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}
foreach inst [new_cells $block $base] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set from [$scan_input getNet]
    set to [output_net $inst QN]
    move_scan_loads $to $from
    lassign [$inst getLocation] x y
    set after [output_net [nearest_instance $base_flops $x $y] QN]
    move_scan_loads $after $to
    $scan_input disconnect
    $scan_input connect $after
    lappend base_flops $inst
}

# New cells go to the nearest free sites before the router places them, so that it has no base
# cell to push aside. Fillers count as free.
proc occupied_rows {block} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend rows $y [list [$box xMin] [$box xMax]]
        }
    }
    return $rows
}
proc nearest_site {rows row_segments width x y} {
    set best ""
    set best_cost 0
    foreach segment $row_segments {
        lassign $segment row_y row_left row_right site orient
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= $best_cost} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}]]
        set gap_left $row_left
        foreach span [concat $spans [list [list $row_right $row_right]]] {
            set gap_right [expr {min([lindex $span 0], $row_right)}]
            set low [expr {$row_left + int(ceil(double($gap_left - $row_left) / $site)) * $site}]
            set high [expr {$row_left + int(floor(double($gap_right - $width - $row_left) / $site)) * $site}]
            if {$low <= $high} {
                set want [expr {$row_left + round(double($x - $row_left) / $site) * $site}]
                set place [expr {min(max($want, $low), $high)}]
                set cost [expr {abs($place - $x) + $dy}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $place $row_y $orient]
                    set best_cost $cost
                }
            }
            set gap_left [expr {max($gap_left, [lindex $span 1])}]
        }
    }
    return $best
}
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set cells [concat [new_cells $block $base] $write_roots]
foreach inst $cells { $inst setPlacementStatus UNPLACED }
set rows [occupied_rows $block]
foreach inst $cells {
    lassign [$inst getLocation] x y
    set spot [nearest_site $rows $row_segments [[$inst getMaster] getWidth] $x $y]
    if {$spot eq ""} { error "eco: no free site for [$inst getName]" }
    lassign $spot place row_y orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    dict lappend rows $row_y [list $place [expr {$place + [[$inst getMaster] getWidth]}]]
}
puts "eco: [llength $cells] new cells on free sites"

# place, route and time the change, then repair what it broke
set said [eco_follow $platform/rcx_patterns.rules]
puts "eco: first route $said"
repair_design
repair_timing -setup -setup_margin 0 -match_cell_footprint
set said [eco_follow $platform/rcx_patterns.rules]
puts "eco: after repair $said"
if {[dict get $said hold] < 0} {
    repair_timing -hold -hold_margin 2 -hold_missed_only -match_cell_footprint
    set said [eco_follow $platform/rcx_patterns.rules]
    puts "eco: after hold repair $said"
}
global_route -end_incremental
if {[dict get $said violations] > 0 || [dict get $said overflow] > 0} {
    error "eco: the router leaves [dict get $said violations] violations and [dict get $said overflow] overflow"
}

# fill: base fillers where they still fit, under their own names, then the gaps
set rows [occupied_rows $block]
set restored 0
foreach entry $base_fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
puts "eco: [llength $base_fill] base fillers, $restored back in place"

# the change against the base
set counts {added 0 removed 0 resized 0 moved 0}
set after {}
set report [open $::env(BUILD)/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $base $name]} {
        dict incr counts added
        puts $report "added    $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $base $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
        puts $report "resized  $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        dict incr counts moved
        puts $report "moved    $name"
    }
}
dict for {name entry} $base {
    if {![dict exists $after $name]} {
        dict incr counts removed
        puts $report "removed  $name [lindex $entry 0]"
    }
}
close $report
puts "eco: cells $counts"

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# scan chains as stitched, from each scan input, through the buffers and inverter pairs that
# repair put in
proc scan_successor {net {inverted 0} {depth 0}} {
    if {$depth > 4} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set next [scan_successor [output_net $inst Y] [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}
set out [open $::env(BUILD)/6_final.chains w]
puts $out "# each chain from scan_in to scan_out, flops by their netlist names; every flop passes on"
puts $out "# its QN, the inverse of what it holds"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set names {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} break
        lappend names [string map {\\ ""} [$next getName]]
        set net [output_net $next QN]
    }
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $out $name }
}
close $out

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
read_spef $::env(BUILD)/6_final.spef
report_clock_insertion clk $::env(BUILD)/reports/6_final.insertion.rpt
source flow/common/reports.tcl
