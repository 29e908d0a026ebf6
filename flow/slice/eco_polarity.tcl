# Polarity of the new logic, sourced by the ECO stage after the netlist update and the record
# saturation.
#
# The update keeps the polarity of every base register and base gate that still serves, and puts an
# inverter wherever the patched netlist wants the other one. Each new gate may instead become its
# complement (AOI21 for AO21), its dual on inverted inputs (OAI21 for AO21) or both (OA21), where
# that needs fewer inverters. A search picks those forms; then every new inverter is taken out and
# one inverter is put back for each signal and polarity that a pin needs and no net carries.
# Registers, new ones too, hold what the RTL holds: the sign-off equivalence pairs registers by name
# and value, and failed 12 new registers that held the inverse in a draft of this pass.
#
# Reads base (the base's instance names), block, db, write_roots (NANDs that keep their place and
# form) and the procedures of the stage.

set complement_family {AND NAND NAND AND OR NOR NOR OR AO AOI AOI AO OA OAI OAI OA XOR XNOR XNOR XOR MAJ MAJI MAJI MAJ}
set dual_family {AND NOR NOR AND OR NAND NAND OR AO OAI OAI AO OA AOI AOI OA XOR XOR XNOR XNOR MAJ MAJI MAJI MAJ}

proc polarity_parts {master} {
    if {[regexp {^(AND|NAND|OR|NOR|AO|AOI|OA|OAI|XOR|XNOR|MAJ|MAJI)([0-9]*)x([0-9p]+)f?_ASAP7_75t_(R|L|SL)$} $master -> family shape drive vt]} {
        set drive [string map {p .} $drive]
        if {[string index $drive 0] eq "."} { set drive "0$drive" }
        return [list $family $shape $drive $vt]
    }
    return {}
}
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    return [lsort $pins]
}

# the library's gates by family, shape and threshold, without the cells that the flow may not use
set polarity_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set parts [polarity_parts $name]
        if {![llength $parts]} continue
        set barred 0
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        lassign $parts family shape drive vt
        dict lappend polarity_masters "$family$shape $vt" [list $drive $name]
    }
}
# the master of one form of a gate: complemented output (c), inverted inputs (d), drive nearest
proc polarity_form {master d c} {
    global polarity_masters complement_family dual_family
    lassign [polarity_parts [$master getName]] family shape drive vt
    if {$d} { set family [dict get $dual_family $family] }
    if {$c} { set family [dict get $complement_family $family] }
    if {![dict exists $polarity_masters "$family$shape $vt"]} { return "" }
    set best ""
    set best_cost 0
    foreach entry [dict get $polarity_masters "$family$shape $vt"] {
        lassign $entry other form
        set cost [expr {abs(log($other / $drive)) - ($other > $drive ? 1e-6 : 0)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $form
            set best_cost $cost
        }
    }
    if {[input_pins [[ord::get_db] findMaster $best]] ne [input_pins $master]} { return "" }
    return $best
}

proc is_new {inst} {
    global base
    return [expr {![dict exists $base [$inst getName]] && ![is_fill $inst]}]
}
proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_inverter {inst} { return [string match INVx* [master_of $inst]] }
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [master_of $inst]] }
proc is_clock_net {net} { return [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}] }

# variables: new gates with more than one form
set variables {}
foreach inst [$block getInsts] {
    if {![is_new $inst]} continue
    set master [$inst getMaster]
    if {![llength [polarity_parts [$master getName]]]} continue
    set forms {}
    foreach {d c} {0 0 0 1 1 0 1 1} {
        set form [polarity_form $master $d $c]
        if {$form ne ""} { lappend forms [list $d $c $form] }
    }
    if {[llength $forms] > 1} { dict set variables [$inst getName] [list gate {*}$forms] }
}

# A signal is a root net, driven by anything but an inverter or buffer, with the nets that carry it
# through new inverters and, from a base root, through base inverters and buffers. Each member
# carries the root's value (0) or its inverse (1).
proc signal_root {net} {
    set polarity 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_inverter $inst] || ![is_new $inst]} break
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set net $input
        set polarity [expr {!$polarity}]
    }
    return [list $net $polarity]
}
proc driven_by_variable {net} {
    global variables
    set driver [net_driver $net]
    return [expr {$driver ne "" && [dict exists $variables [[$driver getInst] getName]]}]
}
# members: net -> {polarity kind}, kind root, fixed (base inverter or buffer) or new (new inverter)
proc signal_members {root} {
    set members [dict create [$root getName] [list $root 0 root]]
    set through_base [expr {![driven_by_variable $root]}]
    set queue [list [list $root 0 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity all_base
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_inverter $inst] && [is_new $inst]} {
                set kind new
                set next [expr {!$polarity}]
            } elseif {$through_base && $all_base && ![is_new $inst] && ([is_inverter $inst] || [is_buffer $inst])} {
                set kind fixed
                set next [expr {[is_inverter $inst] ? !$polarity : $polarity}]
            } else {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $members [$out getName]]} continue
            dict set members [$out getName] [list $out $next $kind]
            lappend queue [list $out $next [expr {$all_base && $kind eq "fixed"}]]
        }
    }
    return $members
}

# the signals that new logic touches
set signals {}
proc add_signal {net} {
    global signals
    if {$net eq "NULL" || [is_clock_net $net]} return
    lassign [signal_root $net] root
    if {![dict exists $signals [$root getName]]} { dict set signals [$root getName] [signal_members $root] }
}
proc add_signals {} {
    global block variables signals
    set signals {}
    foreach inst [$block getInsts] {
        if {!([dict exists $variables [$inst getName]] || ([is_new $inst] && [is_inverter $inst]))} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
            add_signal [$iterm getNet]
        }
    }
}
add_signals

# Base gates next to the new logic may take another form too, where it fits in their own place, so
# that they count as resized and not moved: the dual on inverted inputs, and the complement only
# where new cells alone read the gate.
set neighbours {}
dict for {root members} $signals {
    dict for {name entry} $members {
        lassign $entry net polarity kind
        if {$kind eq "fixed"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_new $inst] || ![llength [polarity_parts [master_of $inst]]] || $inst in $::write_roots} continue
            dict set neighbours [$inst getName] $inst
        }
    }
}
set base_variables 0
dict for {name inst} $neighbours {
    set master [$inst getMaster]
    set output [[$inst findITerm Y] getNet]
    set read_by_new 1
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![is_new [$iterm getInst]]} { set read_by_new 0 }
    }
    if {[llength [$output getBTerms]]} { set read_by_new 0 }
    set forms [list [list 0 0 [$master getName]]]
    foreach {d c} {0 1 1 0 1 1} {
        if {$c && !$read_by_new} continue
        set form [polarity_form $master $d $c]
        if {$form eq "" || [[$db findMaster $form] getWidth] > [$master getWidth]} continue
        lappend forms [list $d $c $form]
    }
    if {[llength $forms] > 1} {
        dict set variables $name [list gate {*}$forms]
        incr base_variables
    }
}
add_signals

# consumers of each signal: {iterm-or-bterm polarity requirement}, requirement fixed, free (a scan
# input), or the name of a variable whose form decides
set consumers {}
dict for {root members} $signals {
    set list {}
    dict for {name entry} $members {
        lassign $entry net polarity kind
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set out [expr {[$inst findITerm Y] ne "NULL" ? [[$inst findITerm Y] getNet] : "NULL"}]
            if {$out ne "NULL" && [dict exists $members [$out getName]] && [lindex [dict get $members [$out getName]] 2] ne "root"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                set need free
            } elseif {[dict exists $variables [$inst getName]]} {
                set need [$inst getName]
            } else {
                set need fixed
            }
            lappend list [list $iterm $polarity $need]
        }
        foreach bterm [$net getBTerms] { lappend list [list $bterm $polarity fixed] }
    }
    dict set consumers $root $list
}

# the chosen form of each variable: its index among the forms; 0 is the form that the update gave
set choice {}
dict for {name entry} $variables { dict set choice $name 0 }
proc form_of {name} {
    global variables choice
    return [lindex [dict get $variables $name] [expr {1 + [dict get $choice $name]}]]
}
proc is_tie_root {root} {
    global block
    set driver [net_driver [$block findNet $root]]
    return [expr {$driver ne "" && [string match TIE* [master_of [$driver getInst]]]}]
}
# Each signal once, for the search: {tie fixed-polarities driver-variable fixed-needs variable-needs},
# where variable-needs lists polarity and variable for each pin that a variable's form decides.
set summary {}
dict for {root members} $signals {
    set fixed_polarities {}
    dict for {name entry} $members {
        lassign $entry net polarity kind
        if {$kind eq "fixed"} { lappend fixed_polarities $polarity }
    }
    set driver [net_driver [$block findNet $root]]
    set owner ""
    if {$driver ne "" && [dict exists $variables [[$driver getInst] getName]]} { set owner [[$driver getInst] getName] }
    set fixed_needs {}
    set variable_needs {}
    foreach consumer [dict get $consumers $root] {
        lassign $consumer term polarity need
        if {$need eq "free"} continue
        if {$need eq "fixed"} {
            lappend fixed_needs $polarity
        } else {
            lappend variable_needs $polarity $need
        }
    }
    dict set summary $root [list [is_tie_root $root] [lsort -unique $fixed_polarities] $owner \
        [lsort -unique $fixed_needs] $variable_needs]
}
# inverters that a signal needs under the present choice
proc signal_cost {root} {
    global summary choice variables
    lassign [dict get $summary $root] tie fixed_polarities owner fixed_needs variable_needs
    if {$tie} { return 0 }
    foreach polarity $fixed_polarities { set provided($polarity) 1 }
    if {$owner ne ""} {
        set provided([lindex [dict get $variables $owner] [expr {1 + [dict get $choice $owner]}] 1]) 1
    } else {
        set provided(0) 1
    }
    foreach polarity $fixed_needs { set needed($polarity) 1 }
    foreach {polarity name} $variable_needs {
        set needed([expr {$polarity ^ [lindex [dict get $variables $name] [expr {1 + [dict get $choice $name]}] 0]}]) 1
    }
    set cost 0
    foreach polarity [array names needed] {
        if {![info exists provided($polarity)]} { incr cost }
    }
    return $cost
}
# the signals that each variable's form bears on
set touches {}
dict for {root entry} $summary {
    lassign $entry tie fixed_polarities owner fixed_needs variable_needs
    if {$owner ne ""} { dict lappend touches $owner $root }
    foreach {polarity name} $variable_needs { dict lappend touches $name $root }
}
dict for {name roots} $touches { dict set touches $name [lsort -unique $roots] }
proc touched_cost {name} {
    global touches
    set cost 0
    foreach root [dict get $touches $name] { incr cost [signal_cost $root] }
    return $cost
}
proc total_cost {} {
    global summary
    set cost 0
    foreach root [dict keys $summary] { incr cost [signal_cost $root] }
    return $cost
}
set total [total_cost]
set before 0
foreach inst [$block getInsts] {
    if {[is_new $inst] && [is_inverter $inst]} { incr before }
}
# Simulated annealing from a fixed seed, so that the stage repeats, then single changes while any
# helps. Inverters shared by several gates make single changes stop early.
set names [lsort [dict keys $touches]]
expr {srand(20261224)}
set cost $total
set best_cost $cost
set best_choice $choice
set steps [expr {400 * [llength $names]}]
for {set step 0} {$step < $steps} {incr step} {
    set temperature [expr {2.0 * pow(0.01, double($step) / $steps)}]
    set name [lindex $names [expr {int(rand() * [llength $names])}]]
    set forms [expr {[llength [dict get $variables $name]] - 1}]
    set current [dict get $choice $name]
    set index [expr {($current + 1 + int(rand() * ($forms - 1))) % $forms}]
    set old [touched_cost $name]
    dict set choice $name $index
    set delta [expr {[touched_cost $name] - $old}]
    if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
        incr cost $delta
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_choice $choice
        }
    } else {
        dict set choice $name $current
    }
}
set choice $best_choice
for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach name $names {
        set current [dict get $choice $name]
        set best $current
        set least [touched_cost $name]
        for {set index 0} {$index < [llength [dict get $variables $name]] - 1} {incr index} {
            if {$index == $current} continue
            dict set choice $name $index
            set cost [touched_cost $name]
            if {$cost < $least} {
                set best $index
                set least $cost
            }
        }
        dict set choice $name $best
        if {$best != $current} { incr changed }
    }
    if {!$changed} break
}
set after [total_cost]

# The new forms, then each pin on a net that carries what it needs, with one new inverter for each
# signal and polarity that no net carries.
set swapped 0
dict for {name entry} $variables {
    if {[dict get $choice $name] == 0} continue
    lassign [form_of $name] d c master
    [$block findInst $name] swapMaster [$db findMaster $master]
    incr swapped
}
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set made 0
dict for {root members} $signals {
    set root_net [$block findNet $root]
    set driver [net_driver $root_net]
    set root_polarity 0
    if {$driver ne "" && [dict exists $variables [[$driver getInst] getName]]} {
        set root_polarity [lindex [form_of [[$driver getInst] getName]] 1]
    }
    # what each surviving member carries now
    set carries {}
    set provider [dict create $root_polarity $root_net]
    dict for {name entry} $members {
        lassign $entry net polarity kind
        if {$kind eq "root"} {
            dict set carries $name $root_polarity
        } elseif {$kind eq "fixed"} {
            dict set carries $name $polarity
            if {![dict exists $provider $polarity]} { dict set provider $polarity $net }
        }
    }
    foreach consumer [dict get $consumers $root] {
        lassign $consumer term polarity need
        set net [$term getNet]
        set name [$net getName]
        if {$need eq "free"} {
            if {![dict exists $carries $name]} {
                $term disconnect
                $term connect $root_net
            }
            continue
        }
        if {$need ne "fixed"} { set polarity [expr {$polarity ^ [lindex [form_of $need] 0]}] }
        if {[dict exists $carries $name] && [dict get $carries $name] == $polarity} continue
        if {![dict exists $provider $polarity]} {
            set source [dict get $provider [expr {!$polarity}]]
            if {[is_tie_root $root]} {
                set tie [expr {[string match TIEHI* [master_of [[net_driver $root_net] getInst]]] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
                set inst [odb::dbInst_create $block [$db findMaster $tie] "eco_polarity_$made"]
                set out_pin [expr {[string match TIEHI* $tie] ? "H" : "L"}]
            } else {
                set inst [odb::dbInst_create $block $inverter_master "eco_polarity_$made"]
                [$inst findITerm A] connect $source
                set out_pin Y
            }
            set out [odb::dbNet_create $block "eco_polarity_${made}_out"]
            [$inst findITerm $out_pin] connect $out
            if {[$term getTypeName] eq "dbITerm"} {
                $inst setLocation {*}[[$term getInst] getLocation]
            } else {
                $inst setLocation {*}[[[net_driver $root_net] getInst] getLocation]
            }
            $inst setPlacementStatus PLACED
            dict set provider $polarity $out
            incr made
        }
        $term disconnect
        $term connect [dict get $provider $polarity]
    }
}
# the update's own inverters, now unread
set removed 0
foreach inst [$block getInsts] {
    if {![is_new $inst] || ![is_inverter $inst] || [string match eco_polarity_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        error "eco: inverter [$inst getName] still drives [$out getName]"
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
}
puts "eco: polarity: $before new inverters from the update, $removed taken out, $made put back (search: $total to $after); $swapped gates take another form ($base_variables base gates could)"
