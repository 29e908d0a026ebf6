set reports $::env(BUILD)/reports
file mkdir $reports
set base $reports/$::env(STAGE)

report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $base.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $base.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

# worst setup path of each pair of register families, bit indexes taken out
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack] {
    set families {}
    foreach side {startpoint endpoint} {
        set name [regsub {/[A-Z]+$} [get_full_name [get_property $path_end $side]] ""]
        lappend families [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
    }
    set key [join $families " -> "]
    if {![dict exists $worst $key]} { dict set worst $key [get_property $path_end slack] }
}
set families [open $base.families.rpt w]
dict for {key slack} $worst { puts $families [format "%8.1f  %s" $slack $key] }
close $families

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set summary [open $base.summary w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary
puts [exec cat $base.summary]
