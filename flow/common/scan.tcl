# scan twin of a plain flop master, or "" for any other master
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} { return "" }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: [$master getName] has no SDFH twin" }
    return $twin
}

proc scan_enable_net {block} {
    set net [[$block findBTerm scan_en] getNet]
    if {$net eq "NULL"} { error "scan: the port scan_en drives no net" }
    return $net
}

# Swap each flop for its scan twin under the same name, and put every clock gate's test enable
# on scan_en. A flop can't change master in place, since the twin has two pins more.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [scan_enable_net $block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [$inst getMaster]] ne ""} { lappend flops $inst }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
    }

    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} continue
        if {$net ne "NULL"} {
            $test_enable disconnect
            lappend ties $net
        }
        $test_enable connect $scan_enable
        incr gates
    }
    remove_unread_ties [lsort -unique $ties]

    global_connect
    puts "scan: [llength $flops] flops swapped, $gates clock gates moved onto scan_en"
}

# Ties, buffers and inverters whose outputs are left with no reader go, and so do their own
# inputs in turn once nothing else reads them.
proc remove_unread_ties {nets} {
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
        }
        if {$readers} continue
        foreach driver $drivers {
            if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# the net on a chain's scan input port, made if the port has none
proc chain_input_net {block chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { error "scan: no scan_in port for chain $chain" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    return $net
}

# hang a scan flop on the chain's last net and return the net on its output
proc link_scan_flop {block inst previous} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set next [[$inst findITerm QN] getNet]
    if {$next eq "NULL"} {
        set next [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $next
    }
    return $next
}

# the chain's last net onto its scan output port, in place of the tie that held the port
proc end_chain {block chain previous} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} { error "scan: no scan_out port for chain $chain" }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_unread_ties [list $tied]
    }
    $scan_out connect $previous
}

proc write_chain {out chain names} {
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $out $name }
}

# Stitch the scan flops into chains of equal length by location, after a global placement.
# The die is cut into one vertical strip per chain; each chain runs down and up through an even
# number of columns of its strip, so it starts and ends near its pins on the north edge.
# The order of each chain, scan_in first, goes to chain_file.
proc stitch_scan_chains {chain_count columns_per_chain chain_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

    set by_x [lsort -integer -index 1 $flops]
    set out [open $chain_file w]
    puts $out "# each chain from scan_in to scan_out, flops by their netlist names; every flop passes on"
    puts $out "# its QN, the inverse of what it holds"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $by_x $first $last]
        set length [llength $strip]

        set order {}
        for {set column 0} {$column < $columns_per_chain} {incr column} {
            set members [lrange $strip [expr {$column * $length / $columns_per_chain}] [expr {($column + 1) * $length / $columns_per_chain - 1}]]
            if {$column % 2} {
                lappend order {*}[lsort -integer -increasing -index 2 $members]
            } else {
                lappend order {*}[lsort -integer -decreasing -index 2 $members]
            }
        }

        set previous [chain_input_net $block $chain]
        set names {}
        foreach entry $order {
            set inst [lindex $entry 0]
            set previous [link_scan_flop $block $inst $previous]
            lappend names [string map {\\ ""} [$inst getName]]
        }
        end_chain $block $chain $previous

        write_chain $out $chain $names
        puts "scan: chain $chain has [llength $names] flops"
    }
    close $out
}
