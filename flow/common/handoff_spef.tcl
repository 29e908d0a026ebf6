source flow/common/platform.tcl

if {$::env(SLICE_LEF) ne ""} {
    read_lef $::env(SLICE_LEF)
}
read_db $::env(NETLIST_DB)
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance. Only the top's supply straps lie there, but
# extraction wants a value on every layer.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# one extraction per corner
# The kit's rules hold a single model, number 0, with no temperature term, so every corner takes
# it and the three files carry the same parasitics.
set rc_models {SS 0 TT 0 FF 0}
dict for {corner model} $rc_models {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)_$corner.spef
}
