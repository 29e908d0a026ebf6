set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        lappend missing "$name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
}
if {[llength $missing]} { error "flat: missing [join $missing {, }]" }

# Liberty alone, with no LEF, so that the link keeps the slices as instances for read_spef -path.
set corner $::env(CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $nldm/$macro.lib
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design swag

set slices [get_cells -hierarchical -filter "ref_name == swag_slice"]
if {[llength $slices] == 0} { error "flat: the top netlist holds no swag_slice instance" }

# Nets that cross a slice's edge are in both files, and their parts are summed.
proc read_parasitics {slices} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
}

# The port budgets measure the clock's mean arrival, and set_load needs the wires read again.
read_parasitics $slices
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics $slices
set_propagated_clock [all_clocks]
puts "flat: corner $corner, [llength $slices] slices under the top, each with $::env(FLAT_SLICE_SPEF)"
