# Flow checks that stop a run

proc check_constraints {stage} {
    set report [with_output_to_variable text { check_setup -verbose }]
    set problems {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend problems [string trim $line]
        }
    }
    if {[llength $problems]} {
        puts $text
        utl::error FLW 920 "$stage: check_setup found [llength $problems] problems, first: [lindex $problems 0]"
    }
    utl::info FLW 921 "$stage: constraints checked, no unconstrained endpoint."
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            utl::error FLW 930 "Macro $name is [$inst getPlacementStatus], not fixed."
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 931 "Macro $name lies outside the core."
        }
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 932 "Macro $name is off the manufacturing grid."
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                utl::error FLW 933 "Macros $name and $other overlap."
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        utl::error FLW 934 "No macro in the design."
    }
    utl::info FLW 935 "[expr {[llength $boxes] / 2}] macros fixed, inside the core and apart."
}

proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 940 "$open supply pins are not connected."
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            utl::error FLW 941 "Supply net $net is missing."
        }
        check_power_grid -net $net {*}$args
    }
    utl::info FLW 942 "Every supply pin is connected and both grids are whole."
}
