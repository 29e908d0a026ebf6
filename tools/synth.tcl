set top $::env(TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# libraries: SS corner, three thresholds, macros last since the first library sets the units
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(MACROS) {
    lappend libraries $nldm/$macro.lib
}
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# cells: the flow's list, which keeps every flop to one with an SDFH twin, and no scan flops yet
set_dont_use [concat $::env(DONT_USE) SDF*]

# registers stay as written, so that scan, equivalence and the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS)

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC)] $::env(SDC)

synthesize -stages $::env(SYNTH_STAGES)
write_hints $::env(SYNTH_HINTS)

report_results
report_cell_usage > $out.cells.rpt
report_checks -path_count 20 > $out.timing.rpt
write_register_record $out.registers.tsv
write_netlist $out
