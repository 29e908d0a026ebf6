# The slice as a block for the top: an abstract and one corner's timing. Each corner gets a session
# of its own, since a session with several corners writes the slow clock-to-output into every view.
source flow/common/platform.tcl

read_db $::env(BUILD)/$::env(VIEW_STAGE).odb
source $platform/setRC.tcl

# The port drivers are left out of the constraints here, or the clock port's driver would count
# into every arc of the view, and the top counts its own drivers.
set original [open $::env(SDC)]
set filtered [open $::env(BUILD)/views_$::env(CORNER).sdc w]
foreach line [split [read $original] \n] {
    if {![string match {set_driving_cell *} $line]} { puts $filtered $line }
}
close $original
close $filtered
set ::clock_tree_built 1
read_sdc $::env(BUILD)/views_$::env(CORNER).sdc
set_propagated_clock [all_clocks]
# a placed database has no wires to extract, so its views take estimated parasitics
if {[string match 3_place* $::env(VIEW_STAGE)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(BUILD)/views_$::env(CORNER).spef
    read_spef $::env(BUILD)/views_$::env(CORNER).spef
}

write_timing_model -library_name $::env(TOP)_$::env(CORNER) $::env(BUILD)/$::env(TOP)_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(TOP).lef
}
