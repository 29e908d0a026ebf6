# Static drop of the placed slice's grid at the typical corner, fed at its M6 supply pins, with
# every macro at the 3 mW that the specification assumes and the cells at a toggle rate of 0.1.
# It is an estimate: the sign-off run takes the testbench's activity and extracted wires.
source flow/common/platform.tcl

read_db $::env(BUILD)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER) }
}

set reports $::env(BUILD)/reports
file mkdir $reports
report_power > $reports/3_place.power.rpt
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -fed_at_ports
    set said [utl::teeStringEnd]
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)\s*%} $said -> drop]} { error "ir: no drop reported for $net" }
    puts "ir_drop_pct $net $drop"
    if {$drop > $::env(IR_LIMIT_PCT)} { error "ir: $net drops $drop %, over $::env(IR_LIMIT_PCT) %" }
}
