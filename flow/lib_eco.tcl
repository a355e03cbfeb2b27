# Library ECO on the release 1.0 layout
# Release 1.0 was closed on the platform's copy of the standard-cell Liberty (revision 0.1.3).
# The kit's revision 0.1.4 is slower in some gates and in the scan flop, and this stage closes
# the same layout on it. Logic, pins, outline and the clock tree stay as they are: only data
# cells are sized or added, only those move, and only their nets are routed again.
# ECO_STEP=check extracts ECO_IN at one corner (ECO_CORNER) and prints what misses there, and
# "ECO clean" when nothing does. ECO_STEP=repair mends ECO_IN from the parasitics of the last
# check at the slow and fast corners, routes the touched nets again and writes ECO_OUT.

set step $::env(ECO_STEP)
if {$step eq "check"} {
    set corners [list $::env(ECO_CORNER)]
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics as sign-off extracts them
# Sign-off scales one nominal extraction by 1.12 at slow and 0.88 at fast. Extraction rewrites
# the wires of the database, so it runs only in the check sessions, which write no database.
proc annotate {} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_WORK)/$corner.spef
    }
}
proc constrain {} {
    global clock_tree_built
    set clock_tree_built 1
    source $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

# Setup margin for the density fill
# The fill goes into the GDS after this stage, and the extraction here leaves it out. On the
# release 1.0 layout it took 0.043 ns from the worst setup path at the slow corner (own fill
# timing check), so setup is met here with 0.10 ns to spare.
set setup_margin 0.10

# Misses at one corner, one line each, and "ECO clean" when there are none
# Fanout is counted as sign-off counts it, antenna diodes aside: OpenSTA counts them as loads.
proc misses {corner} {
    global setup_margin
    set count 0
    set margin [expr {$corner eq "slow" ? $setup_margin : 0}]
    foreach {kind min_max limit} [list setup max $margin hold min 0] {
        set slack [sta::format_time [sta::worst_slack_cmd $min_max] 3]
        set below 0
        foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$limit - 1e-6}]] {
            incr below
        }
        puts "eco $corner worst $kind slack $slack ns, $below endpoints under $limit ns"
        if {$below > 0} { incr count }
    }
    foreach kind {slew capacitance} {
        set pins [sta::max_${kind}_violation_count]
        puts "eco $corner $kind pins over $pins"
        if {$pins > 0} { incr count }
    }
    set pins 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
        }
        if {$loads > 8} {
            puts "eco $corner fanout [$net getName] $loads"
            incr pins
        }
    }
    puts "eco $corner fanout pins over $pins"
    if {$pins > 0} { incr count }
    if {$count == 0} {
        puts "ECO clean"
    } else {
        report_check_types -max_slew -max_capacitance -violators
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
        report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary
        report_checks -path_delay max -fields {fanout cap slew} -digits 3
        report_checks -path_delay min -fields {fanout cap slew} -digits 3
    }
}

if {$step eq "check"} {
    set corner $::env(ECO_CORNER)
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(ECO_WORK)/$corner.spef
    annotate
    constrain
    annotate
    misses $corner
    exit
}

annotate
constrain
annotate
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells, places and pins before the repair
set block [ord::get_db_block]
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Registers and clock gates keep their size, so the tree keeps its cells and sinks as they
# were. Untouched nets keep their extracted parasitics, and nets that the repair makes or
# changes are estimated from placement. Hold is repaired only where it misses, with the small
# margin that the check's agreement with sign-off needs.
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
est::set_parasitics_src placement
set_dont_touch [all_registers]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {$setup_margin + 0.02}] -verbose
repair_timing -hold -hold_margin 0.02 -verbose
unset_dont_touch [all_registers]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalization of new and resized cells
# Every other cell is locked. A new cell joins the group of the unit region that it sits in, or
# of the nearest one within 60 um, since the legalizer pushes a cell without a group out of the
# fences. A new cell outside its region first moves to the nearest point inside it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed $inst
    }
}
utl::info FLW 1201 "[llength $changed] new or resized cells, [llength $locked] cells locked."
set reach [ord::microns_to_dbu 60.0]
set adopted 0
foreach inst $changed {
    if {[$inst getGroup] ne "NULL"} continue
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
                set nearest_box $boundary
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} continue
    [$block findGroup [$nearest getName]] addInst $inst
    incr adopted
    if {$nearest_distance > 0} {
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        $inst setLocation \
            [expr {min(max([$box xMin], [$nearest_box xMin]), [$nearest_box xMax] - $width)}] \
            [expr {min(max([$box yMin], [$nearest_box yMin]), [$nearest_box yMax] - $height)}]
    }
}
utl::info FLW 1202 "$adopted new cells joined a unit region."
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets
set touched {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}

# The incremental router rips up pieces of the clock nets, which carry a non-default rule,
# and leaves them open: the first ECO layout had twelve of them without full parasitics, the
# trunk nets clk_feed_1 to clk_feed_5 among them. They are routed again whole in every round.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
}
utl::info FLW 1203 "[llength $touched] nets to route again."
global_route -end_incremental

# Detailed routing, antennas and fill cells
proc route {} {
    detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1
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

write_db $::env(ECO_OUT)
