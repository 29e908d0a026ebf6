set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# slow corner only up to placement; the macros come last so the cells set the units
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}
