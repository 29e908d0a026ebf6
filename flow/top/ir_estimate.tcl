# Static drop of both rails before routing, fed at the bump points of the sign-off configuration.
# Top cells take their power from the slow libraries at a set input activity, each slice a fixed
# figure, so the result is an estimate for sizing the grid only.

source flow/common/platform.tcl
source flow/top/settings.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the platform leaves the bump layers without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_SLICE_W) }
}

# feed points, one file per rail
set file [open $::env(SIGNOFF_CONFIG)]
set text [read $file]
close $file
set reports $::env(BUILD)/reports
foreach net {VDD VSS} volts [list $::env(IR_VDD) 0] {
  if {![regexp "sources\\.$net = \\\[(\[^\\\]\]*(\\\[\[^\\\]\]*\\\]\[^\\\]\]*)*)\\\]" $text -> list]} { error "ir_estimate: no sources for $net" }
  set sources [open $reports/ir_$net.vsrc w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    puts $sources "$x, $y, $m9_width, $volts"
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $reports/ir_$net.vsrc -voltage_file $reports/ir_$net.csv
}
