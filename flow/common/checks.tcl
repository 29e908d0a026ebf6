proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set said [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $said]
    # With the slow and fast corners loaded, the first timing update (which port budgets after the
    # tree start) notes that the fast XOR and XNOR cells have an arc more than the slow ones. That
    # is about the libraries, not the constraints.
    set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading $file, such as [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints]} {
        error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "power: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macros: $name is not fixed in place"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macros: $name is turned [$inst getOrient]; only R0 and MY keep its pins west or east and its stripes horizontal"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend placed $name $box
    }
}
