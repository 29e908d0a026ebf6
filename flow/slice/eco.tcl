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
set base_orient {}
set base_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend base_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        dict set base_orient [$inst getName] [$inst getOrient]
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

# rows: for each row, the spans that cells take; fillers count as free
proc occupied_rows {block {only_base 0}} {
    global base
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || ![$inst isPlaced]} continue
        if {$only_base && ![dict exists $base [$inst getName]]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend rows $y [list [$box xMin] [$box xMax]]
        }
    }
    return $rows
}
proc span_free {rows row_segments y left right} {
    set inside 0
    foreach segment $row_segments {
        lassign $segment row_y row_left row_right
        if {$row_y == $y && $row_left <= $left && $right <= $row_right} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $left} { return 0 }
        }
    }
    return 1
}
# whether a cell at x, y that stood on old_width can take width there, its own place counted free
proc fits_in_place {rows row_segments x y old_width width} {
    dict set rows $y [lsearch -all -inline -not -exact [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] \
        [list $x [expr {$x + $old_width}]]]
    return [span_free $rows $row_segments $y $x [expr {$x + $width}]]
}
# a new driver takes over one input pin of its loads and stands at their centre
proc feed_loads {driver net loads pin} {
    set xs 0
    set ys 0
    foreach load $loads {
        [$load findITerm $pin] disconnect
        [$load findITerm $pin] connect $net
        lassign [$load getLocation] x y
        incr xs $x
        incr ys $y
    }
    $driver setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    $driver setPlacementStatus PLACED
}
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

# record saturation
# Each write-data tree of the record buffer starts at an inverter behind its e4_record bit. The bit
# is forced to one, when its field saturates, at that inverter or just ahead of it, so the trees stay
# as they are. The sum's carry out comes from the top bits of both operands and of the sum.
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
set sum_not_full [add_cell $block NAND2x2_ASAP7_75t_R eco_record_sum_not_full [list $marker $sum_over]]
set count_bit [add_cell $block INVx1_ASAP7_75t_R eco_record_count_over [list $count_over]]
set count_not_full [add_cell $block NAND2x2_ASAP7_75t_R eco_record_count_not_full [list $marker $count_bit]]
# Each bit saturates at its roots where every root can turn into a NAND in its own place, over free
# sites to its right (a strong NAND for a strong inverter): an inverter can't change master into a
# gate with one pin more, so a NAND of its name replaces it. Any other bit keeps its inverters as
# they are, and one AND of the bit and its fit feeds them, so that one new cell serves the bit.
set base_rows [occupied_rows $block 1]
set taken $base_rows
set by_bit {}
foreach {bit inst} $roots { dict lappend by_bit $bit $inst }
set write_roots {}
set root_home {}
set fit_loads {}
set gated_bits 0
dict for {bit insts} $by_bit {
    set fit [expr {$bit <= 76 ? $sum_not_full : $count_not_full}]
    set plan {}
    foreach inst $insts {
        regexp {INVx([0-9]+)} [[$inst getMaster] getName] -> drive
        if {$drive >= 4} {
            set candidates NAND2x2_ASAP7_75t_R
        } elseif {$drive >= 2} {
            set candidates {NAND2x2_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
        } else {
            set candidates NAND2x1_ASAP7_75t_R
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set chosen ""
        foreach master $candidates {
            if {[fits_in_place $taken $row_segments $x $y $width [[$db findMaster $master] getWidth]]} {
                set chosen $master
                break
            }
        }
        if {$chosen eq ""} {
            set plan {}
            break
        }
        lappend plan $inst $chosen
        dict lappend taken $y [list $x [expr {$x + [[$db findMaster $chosen] getWidth]}]]
    }
    if {[llength $plan]} {
        foreach {inst master} $plan {
            set name [$inst getName]
            set location [$inst getLocation]
            dict set root_home $name [list {*}$location [$inst getOrient] [list $master] [[$inst getMaster] getWidth]]
            set input [output_net $inst A]
            set output [output_net $inst Y]
            odb::dbInst_destroy $inst
            set gate [odb::dbInst_create $block [$db findMaster $master] $name]
            [$gate findITerm A] connect $input
            [$gate findITerm B] connect $fit
            [$gate findITerm Y] connect $output
            $gate setLocation {*}$location
            lappend write_roots $gate
            lappend fit_loads $gate
        }
        continue
    }
    # one AND for each net that feeds the bit's inverters
    set feeds {}
    foreach inst $insts { dict lappend feeds [[[$inst findITerm A] getNet] getName] $inst }
    dict for {feed inverters} $feeds {
        set gate [odb::dbInst_create $block [$db findMaster AND2x4_ASAP7_75t_R] "eco_record_gate_${bit}_$gated_bits"]
        set net [odb::dbNet_create $block "eco_record_gate_${bit}_${gated_bits}_out"]
        [$gate findITerm A] connect [$block findNet $feed]
        [$gate findITerm B] connect $fit
        [$gate findITerm Y] connect $net
        feed_loads $gate $net $inverters A
        lappend fit_loads $gate
        incr gated_bits
    }
}
puts "eco: [dict size $by_bit] bits saturate the record: [llength $write_roots] roots turn into NANDs, $gated_bits ANDs feed the others"

# Each fit reaches its NANDs and ANDs through one buffer for each group of at most 32 of them, the
# groups split in halves across their longer side, so that repair need not string buffers along
# the record buffer.
proc fit_groups {gates limit} {
    if {[llength $gates] <= $limit} { return [list $gates] }
    set xs [lmap gate $gates { lindex [$gate getLocation] 0 }]
    set ys [lmap gate $gates { lindex [$gate getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $gates]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fit_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [fit_groups [lrange $sorted $half end] $limit]]
}
set fit_buffers 0
foreach fit [list $sum_not_full $count_not_full] {
    set gates {}
    foreach iterm [$fit getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $fit_loads} { lappend gates [$iterm getInst] }
    }
    foreach group [fit_groups $gates 32] {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] "eco_record_fit_$fit_buffers"]
        set net [odb::dbNet_create $block "eco_record_fit_${fit_buffers}_out"]
        [$buffer findITerm A] connect $fit
        [$buffer findITerm Y] connect $net
        feed_loads $buffer $net $group B
        incr fit_buffers
    }
}
puts "eco: $fit_buffers buffers carry the fits to the roots"

# the polarity of the new logic, the record saturation's included
source flow/slice/eco_polarity.tcl

# A new register with many loads is made strong, so that repair need not buffer it.
set strong 0
foreach inst [new_cells $block $base] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx1_ASAP7_75t_(\w+)$} $master -> vt]} continue
    if {[llength [[output_net $inst QN] getITerms]] <= 12} continue
    $inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_$vt]
    incr strong
}
puts "eco: $strong new registers with many loads made strong"

# New ties share the nearest tie of their kind within reach, so that the update adds few.
set tie_reach [expr {40 * [$block getDbUnitsPerMicron]}]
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

# A new flop that drives a memory's input, straight or through one inverter or buffer, takes the
# memory's own clock, which comes later than the register tree's leaves, so that the memory's hold
# time is met without delay cells.
proc memory_clock {inst} {
    set loads [[output_net $inst QN] getITerms]
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
            lappend loads {*}[[output_net $load Y] getITerms]
        }
    }
    set clock ""
    foreach iterm $loads {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$load getMaster] isBlock]} continue
        foreach pin [$load getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "clk"} { set clock [$pin getNet] }
        }
    }
    return [expr {$clock eq "NULL" ? "" : $clock}]
}
foreach inst [new_cells $block $base] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [memory_clock $inst]
    if {$clock eq ""} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $clock
    puts "eco: [$inst getName] drives a memory and takes its clock [$clock getName] in place of [$net getName]"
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
set cells [concat [new_cells $block $base] $write_roots]
foreach inst $cells { $inst setPlacementStatus UNPLACED }
# Base cells that the update gave another master stay in their place too, where they fit.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name] || [dict exists $root_home $name]} continue
    lassign [dict get $base $name] master location
    if {$master eq [[$inst getMaster] getName]} continue
    dict set root_home $name [list {*}$location [dict get $base_orient $name] [list [[$inst getMaster] getName]] \
        [[$db findMaster $master] getWidth]]
    $inst setLocation {*}$location
    $inst setPlacementStatus UNPLACED
    lappend cells $inst
}
# Each keeps what it stood on, so that none grows over another's place.
set rows [occupied_rows $block]
set reserved $rows
dict for {name home} $root_home {
    lassign $home x y orient candidates width
    dict lappend reserved $y [list $x [expr {$x + $width}]]
}
set kept {}
foreach gate [lsort -unique [concat $write_roots [lmap inst $cells { expr {[dict exists $root_home [$inst getName]] ? $inst : [continue]} }]]] {
    lassign [dict get $root_home [$gate getName]] x y orient candidates old_width
    foreach master $candidates {
        set width [[$db findMaster $master] getWidth]
        if {![fits_in_place $reserved $row_segments $x $y $old_width $width]} continue
        $gate swapMaster [$db findMaster $master]
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        dict lappend rows $y [list $x [expr {$x + $width}]]
        dict lappend reserved $y [list $x [expr {$x + $width}]]
        lappend kept $gate
        break
    }
}
puts "eco: [llength $kept] of [dict size $root_home] write-data roots and resized base cells keep their place"
set cells [lmap inst $cells { expr {$inst in $kept ? [continue] : $inst} }]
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
# the cells kept in place stay there through repair
foreach inst $kept { $inst setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin 0 -match_cell_footprint
foreach inst $kept { $inst setDoNotTouch 0 }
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
