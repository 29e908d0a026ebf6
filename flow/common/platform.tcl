set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# The slow corner unless a stage asks for another (CORNER) or for several at once (CORNERS, slow
# first). The macros come last so that the cells set the units.
set corners SS
if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set corner [lindex $corners 0]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach library_corner $corners {
    set to_corner {}
    if {[llength $corners] > 1} { set to_corner [list -corner $library_corner] }
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # FF has two dates of the RVT SIMPLE cells; the older one matches the other groups
            read_liberty {*}$to_corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$to_corner $nldm/$macro.lib
    }
}
