# Unit regions from floorplan.json
# Both placers hold a group's cells inside its region and keep every other cell out, whatever
# the region's type, so the regions are made fences (EXCLUSIVE) to say so.
package require json

proc make_unit_regions {} {
    set plan_file $::env(ASRC_FLOORPLAN_JSON)
    if {![file exists $plan_file]} {
        utl::error FLW 1010 "No floorplan description $plan_file."
    }
    set plan_channel [open $plan_file]
    set plan [json::json2dict [read $plan_channel]]
    close $plan_channel

    set block [ord::get_db_block]
    foreach region_plan [dict get $plan regions] {
        set name [dict get $region_plan name]
        lassign [dict get $region_plan box] x_min y_min x_max y_max
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
            [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
        set groups($name) [odb::dbGroup_create $region $name]
        set members($name) [dict get $region_plan members]
        set excluded($name) [dict get $region_plan excluded]
        set counts($name) 0
    }

    # Members by connectivity
    # A region can name the registers, clock gates and macros of a table that its unit shares
    # with another region. Those cells and the unnamed gates that feed only them join this
    # region whatever their instance name.
    set cone_region [dict create]
    foreach region_plan [dict get $plan regions] {
        if {![dict exists $region_plan cones]} {
            continue
        }
        set name [dict get $region_plan name]
        foreach inst_name [table_cells $block [dict get $region_plan cones]] {
            dict set cone_region $inst_name $name
        }
    }

    # Members by instance name
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [$inst getName]
        if {[dict exists $cone_region $inst_name]} {
            set name [dict get $cone_region $inst_name]
            $groups($name) addInst $inst
            incr counts($name)
            continue
        }
        foreach name [array names groups] {
            set member 0
            foreach prefix $members($name) {
                if {[string first $prefix $inst_name] == 0} {
                    set member 1
                }
            }
            foreach prefix $excluded($name) {
                if {[string first $prefix $inst_name] == 0} {
                    set member 0
                }
            }
            if {$member} {
                $groups($name) addInst $inst
                incr counts($name)
            }
        }
    }

    foreach name [lsort [array names groups]] {
        if {$counts($name) == 0} {
            utl::error FLW 1011 "Region $name holds no cell."
        }
        utl::info FLW 1012 "Region $name holds $counts($name) cells."
    }
}

proc sequential_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [$master getName]]}
}

# Cells of a table: the sequential cells whose names start with one of the seeds, and every
# gate of the same unit whose loads all lie in the table, found backwards to a fixed point.
# A gate that also feeds the rest of the unit stays with the unit.
proc table_cells {block seeds} {
    set unit [lindex [split [lindex $seeds 0] /] 0]/
    set table [dict create]
    set front {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach seed $seeds {
            if {[string first $seed $inst_name] == 0} {
                dict set table $inst_name $inst
                lappend front $inst
                break
            }
        }
    }
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set source_name [$source getName]
                if {[string first $unit $source_name] != 0 || [dict exists $table $source_name]
                        || [sequential_cell $source]} {
                    continue
                }
                set only_table 1
                foreach output [$source getITerms] {
                    set output_net [$output getNet]
                    if {![$output isOutputSignal] || $output_net eq "NULL"} {
                        continue
                    }
                    foreach load [$output_net getITerms] {
                        if {[$load isInputSignal] && ![dict exists $table [[$load getInst] getName]]} {
                            set only_table 0
                        }
                    }
                    if {[llength [$output_net getBTerms]] > 0} {
                        set only_table 0
                    }
                }
                if {$only_table} {
                    dict set table $source_name $source
                    lappend next $source
                }
            }
        }
        set front $next
    }
    set cells [lmap {inst_name inst} $table {expr {[[$inst getMaster] isBlock] ? [continue] : $inst_name}}]
    utl::info FLW 1017 "The table of [join $seeds {, }] holds [llength $cells] cells."
    return $cells
}

# Buffers that repair adds join no group, so legalization would push each of them out of the
# fences, up to hundreds of microns from its net, or fail (DPL-0036). Ahead of every detailed
# placement, such a cell joins the group of the region that it sits in, or else of the nearest
# region within 60 um, which takes in the buffers that repair puts on the macros' pins.
# A buffer is never pulled to its unit by name, because repair names a wire buffer after its
# driver's module, and that buffer must stay where repair put it along the wire.
# A cell that joins a region from outside is first moved to the nearest point inside it. The
# legalizer otherwise fails to place it in one pass and then places the whole group again
# from scratch, which left a hole in the middle of a region and added 18% of wire.
proc adopt_region_cells {{reach_um 60.0}} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set adopted 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set nearest_distance [expr {$reach + 1}]
        foreach region [$block getRegions] {
            foreach boundary [$region getBoundaries] {
                set dx [expr {max([$boundary xMin] - $x, $x - [$boundary xMax], 0)}]
                set dy [expr {max([$boundary yMin] - $y, $y - [$boundary yMax], 0)}]
                set distance [expr {max($dx, $dy)}]
                if {$distance < $nearest_distance} {
                    set nearest $region
                    set nearest_boundary $boundary
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest eq ""} {
            continue
        }
        [$block findGroup [$nearest getName]] addInst $inst
        incr adopted
        if {$nearest_distance > 0} {
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            $inst setLocation \
                [expr {min(max([$box xMin], [$nearest_boundary xMin]), [$nearest_boundary xMax] - $width)}] \
                [expr {min(max([$box yMin], [$nearest_boundary yMin]), [$nearest_boundary yMax] - $height)}]
            incr moved
        }
    }
    utl::info FLW 1013 "$adopted cells without a unit joined the region that they sit in or beside, $moved of them moved inside it."

    # Global placement keeps only a cell's centre inside its fence, and one member that
    # overhangs the edge makes the legalizer place its whole group again as well.
    set clamped 0
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {![$inst isPlaced] || [$inst isFixed]} {
                    continue
                }
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set nearest ""
                foreach boundary [$region getBoundaries] {
                    set dx [expr {max([$boundary xMin] - $x, $x - [$boundary xMax], 0)}]
                    set dy [expr {max([$boundary yMin] - $y, $y - [$boundary yMax], 0)}]
                    set distance [expr {max($dx, $dy)}]
                    if {$nearest eq "" || $distance < $nearest_distance} {
                        set nearest $boundary
                        set nearest_distance $distance
                    }
                }
                set width [expr {[$box xMax] - [$box xMin]}]
                set height [expr {[$box yMax] - [$box yMin]}]
                set new_x [expr {min(max([$box xMin], [$nearest xMin]), [$nearest xMax] - $width)}]
                set new_y [expr {min(max([$box yMin], [$nearest yMin]), [$nearest yMax] - $height)}]
                if {$new_x != [$box xMin] || $new_y != [$box yMin]} {
                    $inst setLocation $new_x $new_y
                    incr clamped
                }
            }
        }
    }
    utl::info FLW 1018 "$clamped region members across their region's edge moved inside it."
}

# The clock tree and global route stages legalize inside the stock scripts, with no hook in
# between. Installed from an earlier hook of the same stage, this wrapper makes every later
# detailed_placement first add new cells to their regions, and lets it move a cell far enough
# to leave a fence.
proc hold_new_cells_in_regions {} {
    if {[info commands ::asrc_stock_detailed_placement] ne ""} {
        return
    }
    rename ::detailed_placement ::asrc_stock_detailed_placement
    proc ::detailed_placement {args} {
        adopt_region_cells
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement {1000 200}
        }
        ::asrc_stock_detailed_placement {*}$args
    }
}

# Regions lifted and laid again
# repair_antennas legalizes its diodes inside the command, and a diode outside every group
# cannot be placed inside a fence. The regions are lifted for such a command and laid again
# with the same boxes and members, and a new cell joins the region that it lands in.
proc lift_unit_regions {} {
    set block [ord::get_db_block]
    set ::asrc_lifted_regions {}
    foreach region [$block getRegions] {
        set name [$region getName]
        set boxes [lmap boundary [$region getBoundaries] {
            list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
        }]
        set group [$block findGroup $name]
        set members [lmap inst [$group getInsts] {$inst getName}]
        lappend ::asrc_lifted_regions [list $name $boxes $members]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    utl::info FLW 1014 "[llength $::asrc_lifted_regions] regions lifted."
}

proc cell_inside {inst boxes} {
    set box [$inst getBBox]
    foreach region_box $boxes {
        lassign $region_box x_min y_min x_max y_max
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
            return 1
        }
    }
    return 0
}

proc lay_unit_regions {} {
    set block [ord::get_db_block]
    set outside 0
    foreach entry $::asrc_lifted_regions {
        lassign $entry name boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        foreach member $members {
            set inst [$block findInst $member]
            if {[cell_inside $inst $boxes]} {
                $group addInst $inst
            } else {
                incr outside
            }
        }
    }
    adopt_region_cells 0.0
    utl::info FLW 1016 "$outside members left outside their regions by legalization stay without a group."
    utl::info FLW 1015 "[llength $::asrc_lifted_regions] regions laid again."
}
