# Timing ECO on the routed database
# Extracted wires are longer than the flow's estimates, most of all from the SRAM pins to
# registers far off. The last slew, capacitance, setup and hold misses are repaired here on
# the routed layout, and only the nets that the repair touched are routed again.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# Parasitics as sign-off extracts them
# The reference rules are nominal, and sign-off takes 12% more R and C at slow and 12% less
# at fast. Each corner gets an extraction of its own, scaled once. Extraction rewrites the
# wires of the database, and the router then refuses their diagonal pieces (DRT-1010), so it
# runs in a session of its own that writes only the SPEF files.
proc extract {corner} {
    global rules
    set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(ECO_WORK)/$corner.spef
}
proc annotate {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_WORK)/$corner.spef
    }
}
if {$::env(ECO_STEP) eq "extract"} {
    extract slow
    extract fast
    exit
}
annotate
set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
annotate
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins and places of every net, to find the nets that the repair touches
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

# Repair
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.03 -hold_margin 0.08 -verbose
detailed_placement
check_placement -verbose

# Wires of the touched nets
set touched {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
utl::info FLW 970 "[llength $touched] nets to route again."
global_route -end_incremental

# Detailed routing, antennas and fill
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
