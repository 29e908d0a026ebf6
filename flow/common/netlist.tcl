source flow/common/platform.tcl

read_db $::env(NETLIST_DB)
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $taps $::env(NETLIST_OUT)

# The equivalence check compares functional mode, where the scan outputs carry nothing of the
# RTL, so its copy of the netlist goes without them.
if {[info exists ::env(NETLIST_NO_SCAN)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
    write_verilog -remove_cells $taps $::env(NETLIST_NO_SCAN)
}
