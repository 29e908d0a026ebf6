# Setup and hold of the flat engine in one mode and corner, written for scripts/checks/flat_report.py.

source scripts/checks/flat_design.tcl

set out [open $::env(FLAT_OUT) w]
puts $out "mode $::env(FLAT_MODE) corner $corner from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
foreach {check name} {-max setup -min hold} {
    puts $out "$name [format %.2f [worst_slack $check]] [format %.2f [total_negative_slack $check]]"
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_OUT).hold.rpt
