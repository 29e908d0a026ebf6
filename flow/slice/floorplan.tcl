source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC)
# layout times the shift paths too, so that they get their hold repair
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {double($value) / $::dbu} }

# outline from the netlist: cells after the scan swap and the growth that placement repair adds, plus macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_master [scan_twin $master]
    if {$scan_master ne ""} { set master $scan_master }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $::env(PLACE_GROWTH) + $macro_area) / $::env(CORE_UTILIZATION)}]

# the regfile columns set the least height
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set sram [[ord::get_db] findMaster fakeram7_128x64]
set regfile_width [to_um [$regfile getWidth]]
set regfile_height [to_um [$regfile getHeight]]
set sram_width [to_um [$sram getWidth]]
set column_height [expr {3 * $regfile_height + $::env(MACRO_HALO)}]

set side [expr {max(sqrt($core_area), $column_height)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $site_width))}]
set margin $::env(CORE_MARGIN)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" \
    $core_width $core_height $cell_area $macro_area]

# macros
# Four columns, all flush with the top of the core. The outer columns are flush with the
# side edges; each inner column stands one pin channel in from its outer column.
set core [$block getCoreArea]
set left [to_um [$core xMin]]
set right [to_um [$core xMax]]
set top [to_um [$core yMax]]
set channel $::env(PIN_CHANNEL)
set west_outer $left
set east_outer [expr {$right - $sram_width}]

# a macro by its master and a pattern of its instance path, escapes taken out
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: $master $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

# Center of the first M4 pin of a master, in its own coordinates (dbu).
proc pin_center {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    error "macros: [$master getName] has no M4 pin"
}

# The lowest y at or below the given one (um) that puts the macro's M4 pins on M4 tracks. Without
# it the router finds no access point on the pins.
proc on_pin_tracks {master y} {
    lassign [[$::block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
    set offset [lindex [pin_center $master] 1]
    set pin [expr {round($y * $::dbu) + $offset}]
    set pin [expr {$origin + (($pin - $origin) / $step) * $step}]
    expr {double($pin - $offset) / $::dbu}
}

# The x nearest the given one (um), moved towards the core's middle (direction +1 or -1), that puts
# the macro's pins midway between two M5 tracks. With an M5 track over the 24 nm pins the router
# reaches them by a via whose M4 cover meets the macro's own M4 supply stripes 48 nm inside its
# edge, and where logic crowds the pins it could not mend that (1,280 markers at the inner east
# column, run record Slice route 1).
proc between_m5_tracks {master orient x direction} {
    lassign [[$::block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
    set offset [lindex [pin_center $master] 0]
    if {$orient eq "MY"} { set offset [expr {[$master getWidth] - $offset}] }
    set left [expr {round($x * $::dbu)}]
    set pin [expr {$left + $offset}]
    set wanted [expr {$origin + $step / 2}]
    set shift [expr {(($wanted - $pin) % $step + $step) % $step}]
    if {$direction < 0 && $shift} { set shift [expr {$shift - $step}] }
    expr {double($left + $shift) / $::dbu}
}

# Stacked macros stand four M4 tracks apart. Abutted, the wire into the lowest pin of the upper
# macro came within 24 nm of the lower macro's obstruction, which the router could not mend.
proc place_column {x orient direction members} {
    lassign [[$::block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
    set gap [to_um [expr {4 * $step}]]
    set y [expr {$::top + $gap}]
    foreach {master pattern} $members {
        set inst [find_macro $master $pattern]
        set x [between_m5_tracks [$inst getMaster] $orient $x $direction]
        set y [on_pin_tracks [$inst getMaster] [expr {$y - $gap - [to_um [[$inst getMaster] getHeight]]}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    return $x
}

# pins face east in the west columns (MY) and west in the east columns (R0)
set bank fakeregfile_128x64
set ram fakeram7_128x64
# Each inner column is set from where its outer column landed, since the snap to the M5 tracks
# can move an outer column inwards and would take a few nm off the pin channel between them.
set west_outer [place_column $west_outer MY 1 [list $bank {g_pane\[0\]\.u_pane_bank\.} $bank {g_pane\[1\]\.u_pane_bank\.} $bank {g_pane\[2\]\.u_pane_bank\.}]]
set west_inner [place_column [expr {$west_outer + $regfile_width + $channel}] MY 1 [list $bank {u_key_state\.} $bank {g_pane\[3\]\.u_pane_bank\.} $bank {g_pane\[4\]\.u_pane_bank\.}]]
set east_outer [place_column $east_outer R0 -1 [list $ram {u_window_totals\.} $ram {u_front_stack_0\.} $ram {u_front_stack_1\.}]]
set east_inner [place_column [expr {$east_outer - $channel - $regfile_width}] R0 -1 [list $bank {g_pane\[5\]\.u_pane_bank\.} $bank {g_pane\[6\]\.u_pane_bank\.} $bank {g_pane\[7\]\.u_pane_bank\.}]]
check_macros

# keep-outs and taps
# Rows stop one halo short of every macro, which keeps cells off the macro pins. The endcap is the
# tap cell, so the short rows of the pin channels get taps at both ends and can take hold buffers.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins
# Command pins face the key state on the north-west, result and spill pins the sweep logic on the
# north-east, and scan sits between them. Clock, reset and scan enable come from the central
# channel of the top, below the slice.
set logic_left [expr {$west_inner + $regfile_width + $halo}]
set logic_right [expr {$east_inner - $halo}]
set command_pins [get_ports {cmd_valid cmd_data[*] cmd_credit}]
set scan_pins [get_ports {scan_in[*] scan_out[*]}]
set record_pins [get_ports {result_valid result_ready result_data[*] spill_valid spill_ready spill_data[*]}]
set pin_pitch [expr {($logic_right - $logic_left) / ([llength $command_pins] + [llength $scan_pins] + [llength $record_pins])}]
set command_end [expr {$logic_left + $pin_pitch * [llength $command_pins]}]
set scan_end [expr {$command_end + $pin_pitch * [llength $scan_pins]}]
set die_middle [expr {[to_um [[$block getDieArea] xMax]] / 2}]
set_io_pin_constraint -region top:$logic_left-$command_end -pin_names $command_pins
set_io_pin_constraint -region top:$command_end-$scan_end -pin_names $scan_pins
set_io_pin_constraint -region top:$scan_end-$logic_right -pin_names $record_pins
set_io_pin_constraint -region bottom:[expr {$die_middle - 6}]-[expr {$die_middle + 6}] -pin_names {clk rst_n scan_en}
place_pins -hor_layers M4 -ver_layers {M3 M5}

# power grid
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps are the supply pins. The M5 straps
# run on over the macros and meet their horizontal M4 stripes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -macro -name macros -cells $::env(MACROS) -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# scan
replace_scan_flops

# checks and results
check_macros
check_supplies
write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
