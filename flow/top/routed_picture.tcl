source flow/common/platform.tcl
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# rows and the supply grid are left out so that the signal wiring shows
set hidden {}
foreach control {Rows/asap7sc7p5t Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image {*}$hidden -width 1600 $::env(PICTURE_PNG)
