set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# the slow corner unless a stage asks for another; the macros come last so the cells set the units
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # FF has two dates of the RVT SIMPLE cells; the older one matches the other groups
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}
