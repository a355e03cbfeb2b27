# Clock insertion delay and skew by register region and at the SRAM clock pins, at one corner
# OWN_CORNER=slow OWN_ODB=build/asrc/results/4_cts.odb openroad -no_init -exit scripts/clock_columns.tcl

source [file join [file dirname [info script]] sta_session.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

if {!$tree_built} {
    fail "no clock tree: the clk port drives $root_sinks sinks, [expr {$root_sinks - $root_buffers}] of them not buffers"
}
set units [$block getDbUnitsPerMicron]
set regions [clock_regions $block]
if {![llength $regions]} {
    fail "no register region found from the macros of $database"
}

# Arrivals by region
# The arrivals are late rising ones with the derates of the SDC, as the timing reports use them.
set groups [dict create]
set slews {}
foreach entry [clocked_pins] {
    lassign $entry pin arrival
    lappend slews [get_property $pin slew_max]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups sram $arrival
    } else {
        dict lappend groups [region_of $regions {*}[instance_centre $inst]] $arrival
    }
}

puts [format "%-10s %6s %9s %9s %9s %9s" group pins "min, ns" "max, ns" "mean, ns" "skew, ns"]
set all {}
set means {}
foreach group [concat [lmap region $regions {lindex $region 0}] sram] {
    if {![dict exists $groups $group]} {
        fail "no clock pin in $group"
    }
    set arrivals [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    lappend all {*}$arrivals
    if {$group ne "sram"} { lappend means $mean }
}
puts [format "%-10s %6d %9.3f %9.3f %9s %9.3f" all [llength $all] [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] "" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts [format "spread of the region means %.3f ns" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
puts [format "clock slew at most %.3f ns at a clock pin" [tcl::mathfunc::max {*}$slews]]

# Tree size
# Buffers and gates are counted from the clock port through every buffer and clock gate, and
# the wire as the sum of each net's half perimeter.
set buffers 0
set gates 0
set wire 0
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set wire [expr {$wire + [$box dx] + [$box dy]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                incr buffers
                lappend next [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                incr gates
                lappend next [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set pending $next
}
puts [format "clock tree: %d buffers, %d clock gates, %.0f um of net half perimeters" $buffers $gates \
    [expr {$wire / double($units)}]]
puts [format "PASS: corner %s, %d clock pins in %d regions and the SRAMs, skew %.3f ns" $corner [llength $all] \
    [llength $regions] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
