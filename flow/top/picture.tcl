# libraries first, so that the density map knows the cells
source flow/common/platform.tcl
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# display controls work only inside the window's own session
set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -resolution 0.8 $::env(PICTURE_PNG)
}
gui::show $view false
