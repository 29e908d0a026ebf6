source scripts/checks/flat_design.tcl

set out [open $::env(FLAT_OUT) w]
puts $out "mode $::env(FLAT_MODE) corner $corner from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
foreach {check name} {-max setup -min hold} {
    puts $out "$name [format %.2f [worst_slack $check]] [format %.2f [total_negative_slack $check]]"
}

# drivers that the parasitics leave out
report_parasitic_annotation > $::env(FLAT_OUT).annotation
set annotation [read [set handle [open $::env(FLAT_OUT).annotation]]]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: unreadable annotation report $::env(FLAT_OUT).annotation"
}
puts $out "unannotated $unannotated $partial"
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_OUT).hold.rpt
