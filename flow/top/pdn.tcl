add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset 2.7
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.7

# straps over the slices and the bump layers
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.35
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.35

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the via spacing rule allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# likewise for V8, whose default array breaks the cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice supply pins on M6, joined from the M7 straps above
define_pdn_grid -macro -cells $slice_master -name slices -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
