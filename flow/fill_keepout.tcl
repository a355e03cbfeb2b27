# Wires that the density fill keeps away from
# The fill adds capacitance to the wires beside, above and below it, and fill kept off every
# wire would leave Metal2 to Metal4 under their minimum density. So the fill stays clear only
# of the wires that cannot afford it: every clock net, and every net whose driver has less
# than FILL_MARGIN ns of setup slack at the slow corner. Their wire boxes are written one a
# line, as layer, corners in microns and the kind of net, for fill.py.

foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $::env(FILL_ODB)
set clock_tree_built 1
read_sdc flow/asrc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FILL_SPEF)
set margin $::env(FILL_MARGIN)

# Nets kept clear
set kept [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set kept [$net getName] [list clock $net]
}
set clock_count [dict size $kept]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    if {[dict exists $kept $name]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $margin} {
            dict set kept $name [list signal $db_net]
        }
    }
}
utl::info FLW 1110 "Fill keeps clear of $clock_count clock nets and [expr {[dict size $kept] - $clock_count}] nets under $margin ns of setup slack."

# Wire boxes of those nets
set out [open $::env(FILL_KEEPOUT) w]
set boxes 0
dict for {name entry} $kept {
    lassign $entry kind net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            puts $out [format "%s %.3f %.3f %.3f %.3f %s" [[$shape getTechLayer] getName] \
                [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
                [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]] $kind]
            incr boxes
        }
    }
}
close $out
if {$boxes == 0} {
    utl::error FLW 1112 "No wire boxes to keep the fill from."
}
utl::info FLW 1113 "$boxes wire boxes written to $::env(FILL_KEEPOUT)."
