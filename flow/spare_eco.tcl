# Spare-cell islands added to the routed layout of release 1.2
# Each island's cells go into free sites nearest the island's centre in its unit region, where
# no signal via lands. No existing cell moves. Spare inputs are tied by the island's own tie
# cells, outputs stay open, and only the new tie nets and the clock nets are routed.

package require json

read_db $::env(SPARE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set plan_channel [open $::env(SPARE_PLAN)]
set plan [json::json2dict [read $plan_channel]]
close $plan_channel
set tie_fanout [dict get $plan tie_fanout]
set tie_high_pins [dict get $plan tie_high_pins]

remove_fillers
source flow/fastroute.tcl
global_route -start_incremental

# Rows and their occupied spans
# Rows are cut around the macros and their halos, so a row's span is all placeable room.
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
    dict set rows [$row getName] [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    dict lappend rows_at [$box yMin] [$row getName]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# Signal vias that land on Metal1
# A spare's Metal1 must not meet them, so their boxes keep a site free.
set via_boxes {}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
            set y [expr {[$shape yMin] - ([$shape yMin] % $row_height)}]
            dict lappend via_boxes $y [list [$shape xMin] [$shape xMax]]
        }
    }
}

proc overlaps {spans x_min x_max} {
    foreach span $spans {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
            return 1
        }
    }
    return 0
}

# Free site nearest to a point, inside a box, in any row within reach
# Returns {row x y}, or an empty list.
set via_refusals 0
proc nearest_site {width x_centre y_centre box} {
    global rows rows_at occupied via_boxes row_height site_width via_refusals
    lassign $box box_x_min box_y_min box_x_max box_y_max
    set best {}
    set best_distance {}
    foreach y [dict keys $rows_at] {
        if {$y < $box_y_min || $y + $row_height > $box_y_max} continue
        set y_distance [expr {abs($y + $row_height / 2 - $y_centre)}]
        if {$best_distance ne "" && $y_distance >= $best_distance} continue
        set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        set vias [expr {[dict exists $via_boxes $y] ? [dict get $via_boxes $y] : {}}]
        foreach row_name [dict get $rows_at $y] {
            lassign [dict get $rows $row_name] row_x_min row_x_max
            set low [expr {max($row_x_min, $box_x_min)}]
            set high [expr {min($row_x_max, $box_x_max) - $width}]
            if {$high < $low} continue
            # Candidate sites outward from the point, on the row's site grid
            set start [expr {round(($x_centre - $width / 2.0 - $row_x_min) / $site_width) * $site_width + $row_x_min}]
            for {set step 0} {$step < 400} {incr step} {
                set found 0
                foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    if {$x < $low || $x > $high} continue
                    set distance [expr {abs($x + $width / 2.0 - $x_centre) + $y_distance}]
                    if {$best_distance ne "" && $distance >= $best_distance} continue
                    if {[overlaps $taken $x [expr {$x + $width}]]} continue
                    if {[overlaps $vias $x [expr {$x + $width}]]} {
                        incr via_refusals
                        continue
                    }
                    set best [list $row_name $x $y]
                    set best_distance $distance
                    set found 1
                }
                if {$found || ($best_distance ne "" && $step * $site_width + $y_distance > $best_distance)} break
            }
        }
    }
    return $best
}

set added {}
proc place_spare {name master_name x_centre y_centre box} {
    global block rows occupied added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1301 "No master $master_name for $name."
    }
    set site [nearest_site [$master getWidth] $x_centre $y_centre $box]
    if {$site eq ""} {
        utl::error FLW 1302 "No free site for $name in its region."
    }
    lassign $site row_name x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex [dict get $rows $row_name] 3]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
    return $inst
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Ties for a list of input pins
# Pins are taken in rows of the island, eight to a tie cell, and each tie cell sits nearest
# the middle of its pins.
proc tie_pins {island kind master_name output pins box} {
    global block tie_fanout
    set located {}
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        lappend located [list $y $x $iterm]
    }
    set located [lsort -integer -index 1 [lsort -integer -index 0 $located]]
    set count 0
    for {set first 0} {$first < [llength $located]} {incr first $tie_fanout} {
        set group [lrange $located $first [expr {$first + $tie_fanout - 1}]]
        set x_sum 0
        set y_sum 0
        foreach entry $group {
            incr x_sum [lindex $entry 1]
            incr y_sum [lindex $entry 0]
        }
        set name ${island}_tie${kind}_$count
        set tie [place_spare $name $master_name [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}] $box]
        set net [odb::dbNet_create $block ${island}_$kind$count]
        [$tie findITerm $output] connect $net
        foreach entry $group {
            [lindex $entry 2] connect $net
        }
        incr count
    }
    return $count
}

# Islands
set tie_cells 0
foreach island [dict get $plan islands] {
    set island_name [dict get $island name]
    lassign [dict get $island centre] x_centre y_centre
    set x_centre [expr {round($x_centre * $dbu)}]
    set y_centre [expr {round($y_centre * $dbu)}]
    set box {}
    foreach value [dict get $island box] {
        lappend box [expr {round($value * $dbu)}]
    }

    # Widest cells first, so the registers and the clock buffer sit nearest the centre
    set cells {}
    foreach cell [dict get $island cells] {
        set master [[ord::get_db] findMaster [dict get $cell master]]
        lappend cells [list [$master getWidth] [dict get $cell name] [dict get $cell master]]
    }
    set low_pins {}
    set high_pins {}
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        lassign $cell width name master_name
        set inst [place_spare $name $master_name $x_centre $y_centre $box]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            if {[[$iterm getMTerm] getName] in $tie_high_pins} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    incr tie_cells [tie_pins $island_name lo sg13g2_tielo L_LO $low_pins $box]
    incr tie_cells [tie_pins $island_name hi sg13g2_tiehi L_HI $high_pins $box]
}
utl::info FLW 1303 "[expr {[llength $added] - $tie_cells}] spare cells and $tie_cells tie cells placed,\
 $via_refusals sites refused for a signal via on Metal1."

global_connect
check_placement -verbose

# Later repair must leave the spares and their ties alone
foreach inst $added {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

# Clock nets routed again whole
# The incremental router rips up pieces of the clock nets, which carry a non-default rule,
# and leaves them open, as in the library ECO.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
utl::info FLW 1304 "$rerouted clock nets to route again."
global_route -end_incremental

# Detailed routing, antennas and fill cells
proc route {} {
    detailed_route -output_drc $::env(SPARE_WORK)/spare_drc.rpt -droute_end_iter 64 -verbose 1
}
route
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    route
    incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every spare on both supplies
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 1305 "[$inst getName] has no [[$iterm getMTerm] getName] connection."
        }
    }
}

write_db $::env(SPARE_OUT)
