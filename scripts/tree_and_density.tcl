# Core and channel utilization, clock insertion delay and skew, at one corner
# OWN_CORNER=slow openroad -no_init -exit scripts/tree_and_density.tcl (settings as in sta_session.tcl)

source [file join [file dirname [info script]] sta_session.tcl]

set channel_limit 0.65
set halo 20.0

set findings {}
set units [$block getDbUnitsPerMicron]

proc microns {box} {
    global units
    return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

proc overlap {first second} {
    lassign $first left bottom right top
    lassign $second other_left other_bottom other_right other_top
    set width [expr {min($right, $other_right) - max($left, $other_left)}]
    set height [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Cells and macros
# Fill and decap cells (class CORE SPACER) are left out, because they only take up free room.
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [microns [$inst getBBox]]
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    if {[$master isBlock]} {
        set macro([string map {/ .} [$inst getName]]) $box
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $box
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core
lassign [microns [$block getCoreArea]] left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {$right - $left}] [expr {$top - $bottom}] $cell_area $macro_area [expr {100 * $utilization}]]
# The 52% is the starting utilization, which the floorplan check holds. The
# tree and the timing repairs add cells later, so here it is only reported.

# Centre channels
# Each channel spans the centre column between the halos of the macros that face it.
set stack {u_coef.u_ram_even.u_macro u_coef.u_ram_odd.u_macro u_hist.u_ram.u_macro u_coef.u_ram_dec.u_macro}
foreach name $stack {
    if {![info exists macro($name)]} {
        fail "macro $name is missing"
    }
}
lassign $stack north upper lower south
set channels [list \
    upper [list [lindex $macro($north) 0] [expr {[lindex $macro($upper) 3] + $halo}] \
        [lindex $macro($north) 2] [expr {[lindex $macro($north) 1] - $halo}]] \
    lower [list [lindex $macro($south) 0] [expr {[lindex $macro($south) 3] + $halo}] \
        [lindex $macro($south) 2] [expr {[lindex $macro($lower) 1] - $halo}]]]
foreach {name box} $channels {
    set area [overlap $box $box]
    if {$area <= 0} {
        fail "the $name channel has no room"
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap $cell $box]}]
    }
    set density [expr {$used / $area}]
    puts [format "%s channel %.1f x %.1f um, density %.1f%%" $name [expr {[lindex $box 2] - [lindex $box 0]}] \
        [expr {[lindex $box 3] - [lindex $box 1]}] [expr {100 * $density}]]
    if {$density >= $channel_limit} {
        lappend findings [format "%s channel density %.1f%%, limit %.0f%%" $name [expr {100 * $density}] \
            [expr {100 * $channel_limit}]]
    }
}

# Clock tree
if {!$tree_built} {
    fail "no clock tree: the clk port drives $root_sinks sinks, [expr {$root_sinks - $root_buffers}] of them not buffers"
}
set groups {flops {} macros {}}
foreach entry [clocked_pins] {
    lassign $entry pin arrival
    set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend groups $group $arrival
}
set all {}
foreach group {flops macros} {
    set arrivals [dict get $groups $group]
    if {![llength $arrivals]} {
        fail "no clock arrival at any of the $group"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "insertion delay to %d %s: %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] $group \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    lappend all {*}$arrivals
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "skew over all %d clock pins: %.3f ns (late rising arrivals, derated)" [llength $all] $skew]

# Verdict
set summary [format "corner %s, utilization %.1f%%, insertion delay %.3f to %.3f ns, skew %.3f ns" $corner \
    [expr {100 * $utilization}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $skew]
if {[llength $findings]} {
    puts "FAIL: [join $findings {, }] ($summary)"
    exit 1
}
puts "PASS: $summary"
