# clock pins of the macros, found as the pins of block instances that lie on a clock network
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [sta::is_clock $pin]} { lappend found $iterm }
        }
    }
    return $found
}

# Take the macros' clock pins off their nets before the tree is built, so that the tree builder
# doesn't give them a macro tree of their own. Returns the pins with their nets.
proc detach_macro_clocks {} {
    set detached {}
    foreach iterm [macro_clock_pins] {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    if {![llength $detached]} { error "clock: no macro clock pin found" }
    puts "clock: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

# The leaf nets of the tree below a net: nets that reach flop clock pins through buffers alone.
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[string match BUF* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[regexp {^S?DF} [$master getName]]} {
                incr flops
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro gets a clock buffer of its own, placed at its clock pins and fed from the net that
# feeds the nearest leaf buffer of the register tree below the pins' former net. A macro clock pin
# loads 25 fF, as much as a whole leaf of flops, so hanging the pins on a leaf net itself made
# that leaf 80 ps late. With its own buffer a macro sees as many levels as the flops beside it.
proc attach_macro_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} { error "clock: no cell $buffer_master" }
    set input [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" ? $mterm : [continue]} }] 0]
    set output [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }] 0]

    set by_macro {}
    foreach entry $detached {
        lassign $entry iterm net
        dict lappend by_macro [[$iterm getInst] getName] $entry
    }
    set leaves_of {}
    dict for {macro entries} $by_macro {
        set net [lindex $entries 0 1]
        set key [$net getId]
        if {![dict exists $leaves_of $key]} {
            set leaves {}
            foreach leaf [clock_leaf_nets $net] {
                set driver [net_driver $leaf]
                if {$driver eq ""} continue
                set feed [lindex [lmap iterm [[$driver getInst] getITerms] {
                    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
                }] 0]
                if {$feed ne ""} { lappend leaves [list $feed {*}[iterm_center $driver]] }
            }
            if {![llength $leaves]} { error "clock: no leaf buffer below [$net getName]" }
            dict set leaves_of $key $leaves
        }

        set xs [lmap entry $entries { lindex [iterm_center [lindex $entry 0]] 0 }]
        set ys [lmap entry $entries { lindex [iterm_center [lindex $entry 0]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        foreach leaf [dict get $leaves_of $key] {
            lassign $leaf feed leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $feed
                set best_distance $distance
            }
        }

        set name [string map {\\ "" . _ \[ _ \] _} $macro]
        set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
        set macro_net [odb::dbNet_create $block clknet_macro_$name]
        $macro_net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm [$input getName]] connect $best
        [$buffer findITerm [$output getName]] connect $macro_net
        foreach entry $entries { [lindex $entry 0] connect $macro_net }
        puts [format "clock: %s on its own buffer, fed from %s, %.1f um from the leaf buffer" $macro [$best getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}

# Insertion delay and skew of a clock at the flops and at the macro clock pins, for each corner:
# the late arrival from the clock port, derates included, and the spread of those arrivals.
proc report_clock_insertion {clock file} {
    set macro_pins [lmap iterm [macro_clock_pins] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set plain_macro_pins [string map {\\ ""} $macro_pins]
    set flops [lmap pin [all_registers -edge_triggered -clock_pins] {
        expr {[get_full_name $pin] in $plain_macro_pins ? [continue] : $pin}
    }]
    set groups [dict create flops $flops macros [get_pins $macro_pins]]
    set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    set head "($clock ^) r "
    set out [open $file w]
    puts $out [format "%-6s %-6s %6s %8s %8s %8s %8s  %s" corner sinks count min_ps mean_ps max_ps skew_ps "latest sink"]
    set summary {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set all {}
        dict for {group pins} $groups {
            set arrivals {}
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                    error "clock: no arrival of $clock at [get_full_name $pin] in corner $corner"
                }
                lappend arrivals [list [expr {$late - $rise}] [get_full_name $pin]]
            }
            if {![llength $arrivals]} { error "clock: no $group on $clock" }
            lappend all {*}$arrivals
            puts $out [arrival_line $corner $group $arrivals]
        }
        puts $out [arrival_line $corner all $all]
        set values [lsort -real [lmap entry $all { lindex $entry 0 }]]
        dict set summary $corner [list [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    close $out
    puts [exec cat $file]
    return $summary
}

proc arrival_line {corner group arrivals} {
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap entry $arrivals { lindex $entry 0 }]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s" $corner $group [llength $values] $low $mean $high \
        [expr {$high - $low}] [lindex $arrivals end 1]
}
