source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/top/clock_tree.tcl

# The routed top as a block for the chip: an abstract and one corner's timing. Each corner gets a
# session of its own, since a session with several corners writes the slow clock-to-output into
# every view; the slices are read with the view of the same corner.
set corner $::env(CORNER)
read_lef $::env(SLICE_LEF)
read_slice_libs [list $corner]
read_db $::env(BUILD)/6_final.odb
source $platform/setRC.tcl

# The port drivers are left out of the constraints, or the clock port's driver would count into
# every arc of the view, and the chip counts its own drivers.
set original [open $::env(SDC)]
set filtered [open $::env(BUILD)/views_$corner.sdc w]
foreach line [split [read $original] \n] {
    if {![string match {set_driving_cell *} $line]} { puts $filtered $line }
}
close $original
close $filtered
read_constraints_on_tree $::env(BUILD)/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/6_final.spef

write_timing_model -library_name $::env(TOP)_$corner $::env(BUILD)/$::env(TOP)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(TOP).lef
}
