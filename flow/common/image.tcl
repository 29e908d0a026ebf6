set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Rows and the supply grid are left out so that the cells show.
set hidden {}
foreach control {Rows/asap7sc7p5t Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image {*}$hidden -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
