source flow/common/platform.tcl

# A hardened block inside is read with its slow view.
if {$::env(SLICE_LEF) ne ""} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_db $::env(NETLIST_DB)
source $platform/setRC.tcl

# The constraints as the timer holds them once the tree is built, with the port budgets resolved
# to plain delays, so that the file sources nothing of a tool installation.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
