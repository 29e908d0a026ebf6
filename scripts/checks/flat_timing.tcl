source scripts/checks/flat_design.tcl

set out [open $::env(FLAT_OUT) w]
puts $out "mode $::env(FLAT_MODE) corner $corner from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
foreach {check name} {-max setup -min hold} {
    puts $out "$name [format %.2f [worst_slack $check]] [format %.2f [total_negative_slack $check]]"
}

# drivers that the parasitics leave out. A driver whose net reaches no input pin or port (an unused
# carry output, an SRAM's unread data bit) has no wire to extract; it is counted apart and does not
# fail the check. Every other driver in the list does.
report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT).annotation
set annotation [read [set handle [open $::env(FLAT_OUT).annotation]]]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: unreadable annotation report $::env(FLAT_OUT).annotation"
}
set unannotated_names [regexp -all -inline -line {^ (\S+)$} \
  [lindex [regexp -inline {Found \d+ unannotated drivers.\n((?: \S+\n?)*)} $annotation] 1]]
set unannotated_pins [lmap {line name} $unannotated_names { set name }]
if {[llength $unannotated_pins] != $unannotated} {
    error "flat: the annotation report lists [llength $unannotated_pins] of its $unannotated unannotated drivers"
}
set loaded 0
set unloaded 0
foreach name $unannotated_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "flat: unannotated driver $name is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { incr unloaded; continue }
    # report_net counts the leaf loads across the hierarchy
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set said [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $said -> loads]} {
        error "flat: no load count for net [get_full_name $net] of unannotated driver $name"
    }
    if {$loads > 0} { incr loaded } else { incr unloaded }
}
puts $out "unannotated $loaded $partial"
puts $out "unloaded $unloaded"
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_OUT).hold.rpt
