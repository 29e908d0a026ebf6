source flow/common/platform.tcl
source flow/common/scan.tcl

read_verilog $::env(ECO_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }
proc register_name {name} { regsub {\$_[A-Z0-9_]+_$} $name {} name; return $name }

set registers {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { dict set registers [register_name [plain_name $inst]] $inst }
}

# clock gates
# Each synthesis numbers its gates afresh and shares the registers of one enable among them in its
# own way, while the netlist update pairs gates by name. The map puts registers back on their base
# gates and names each gate after the base gate it stands for.
set map [open $::env(GATE_MAP)]
set renames {}
while {[gets $map line] >= 0} {
    lassign $line action name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the patched netlist" }
    switch $action {
        move {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[[$block findInst $target] findITerm GCLK] getNet]
        }
        drop { odb::dbInst_destroy $inst }
        rename {
            $inst rename "renamed_$target"
            lappend renames $inst $target
        }
    }
}
close $map
foreach {inst target} $renames { $inst rename $target }

# record buffer write data
# The record's sum and count saturate at the roots of the write-data trees in the layout, so the
# netlist for the update gives the record buffer the base's write data.
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
for {set bit 45} {$bit <= 92} {incr bit} {
    set record [[dict get $registers "e4_record\[$bit\]"] findITerm QN]
    set write [odb::dbNet_create $block "eco_record_write_${bit}_out"]
    set driver [odb::dbInst_create $block $inverter "eco_record_write_$bit"]
    [$driver findITerm A] connect [$record getNet]
    [$driver findITerm Y] connect $write
    for {set entry 0} {[dict exists $registers "u_record_buffer.g_entry\[$entry\].entry\[$bit\]"]} {incr entry} {
        set data [[dict get $registers "u_record_buffer.g_entry\[$entry\].entry\[$bit\]"] findITerm D]
        $data disconnect
        $data connect $write
    }
}

replace_scan_flops

# scan chains
# The base order stands. A renamed register takes its base name and place, and a new one follows
# the base flop whose name shares the longest start with its own; the layout moves it next to the
# nearest flop once it is placed.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [plain_name $inst] $inst }
}
set chains {}
set in [open $::env(BASE_CHAINS)]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain {}
        continue
    }
    dict lappend chains $chain $line
}
close $in

set placed {}
dict for {chain names} $chains {
    foreach name $names { dict set placed $name 1 }
}
set by_register {}
dict for {name inst} $flops {
    if {![dict exists $placed $name]} { dict set by_register [register_name $name] $name }
}
set added {}
dict for {chain names} $chains {
    set order {}
    foreach name $names {
        if {[dict exists $flops $name]} {
            lappend order $name
            continue
        }
        set register [register_name $name]
        if {![dict exists $by_register $register]} { error "eco: base flop $name has no register in the patched netlist" }
        set inst [dict get $flops [dict get $by_register $register]]
        dict unset flops [dict get $by_register $register]
        dict unset by_register $register
        $inst rename $name
        dict set flops $name $inst
        lappend order $name
        puts "scan: [plain_name $inst] keeps the base name $name"
    }
    dict set chains $chain $order
}

proc common_start {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} { incr length }
    return $length
}
dict for {register name} $by_register {
    set best -1
    dict for {chain names} $chains {
        set index 0
        foreach other $names {
            set length [common_start $name $other]
            if {$length > $best} {
                set best $length
                set best_chain $chain
                set best_index $index
            }
            incr index
        }
    }
    dict set chains $best_chain [linsert [dict get $chains $best_chain] [expr {$best_index + 1}] $name]
    lappend added $name
}
puts "scan: [llength $added] new flops"

dict for {chain names} $chains {
    set previous [chain_input_net $block $chain]
    foreach name $names {
        set previous [link_scan_flop $block [dict get $flops $name] $previous]
    }
    end_chain $block $chain $previous
    puts "scan: chain $chain has [llength $names] flops"
}

write_verilog $::env(ECO_SCAN_NETLIST)
