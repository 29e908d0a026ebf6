proc require {path} {
    if {![file isfile $path]} { error "clock_insertion: $path is missing" }
}

# design
if {$::env(CLOCK_VIEW) eq "flat"} {
    source scripts/checks/flat_design.tcl
    set wires "extracted, every level"
    set source "$::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
} else {
    source flow/common/platform.tcl
    require $::env(CLOCK_DB)
    foreach lef [split [string trim $::env(CLOCK_BLOCK_LEFS)]] { require $lef; read_lef $lef }
    foreach lib [split [string trim $::env(CLOCK_BLOCK_LIBS)]] { require $lib; read_liberty $lib }
    read_db $::env(CLOCK_DB)
    set source $::env(CLOCK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    if {$::env(CLOCK_SPEF) ne ""} {
        require $::env(CLOCK_SPEF)
        read_spef $::env(CLOCK_SPEF)
        set wires "extracted from $::env(CLOCK_SPEF)"
    } else {
        # clock wires as the tree was built, on M5
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set wires "estimated from placement, clock wires as M5"
    }
}
set_propagated_clock [all_clocks]

# sinks
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner $corner, [current_design] from $source, wires $wires"
set counts [dict create flop 0 sram 0 block 0]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock && direction == input"] {
    if {[get_property $pin is_port]} continue
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} continue
    if {[string match fake* $master]} {
        set kind sram
    } elseif {[string match *_ASAP7_75t_* $master]} {
        set kind flop
    } else {
        set kind block
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late > 1e20} { error "clock_insertion: no clock arrives at [get_full_name $pin]" }
    puts $out "$corner\t$kind\t[get_full_name $pin]\t$master\t[format %.2f $early]\t[format %.2f $late]"
    dict incr counts $kind
}
close $out
puts "clock_insertion: corner $corner, $counts, wires $wires"
