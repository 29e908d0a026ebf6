# the layout tool's own steps of an ECO on a routed database

proc eco_begin {} {
    follow_edits
}

# registers, macros and ports take the signals of the netlist, and cells that still serve stay
proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# places the changed cells, routes the changed nets in detail and times them on extracted wires
proc eco_follow {rules} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
