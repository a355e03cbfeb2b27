# Nets of the spare ECO whose wires do not extract whole, and their second route
# SPARE_STEP=find extracts SPARE_IN and writes the nets that have only part of their
# parasitics to SPARE_NETS. SPARE_STEP=route routes those nets again from scratch and writes
# SPARE_OUT.
# The detailed router can leave a net whose shapes touch but whose wire is stored in pieces,
# and the extractor then sees pins without a path to the driver. The first spare layout had
# one such tie net.

read_db $::env(SPARE_IN)
set block [ord::get_db_block]

if {$::env(SPARE_STEP) eq "find"} {
    foreach lib $::env(SPARE_LIBS) {
        read_liberty $lib
    }
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef [file rootname $::env(SPARE_NETS)].spef
    write_spef $spef
    read_spef $spef

    # Drivers whose nets are partly annotated, as OpenSTA lists them
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set nets {}
    set partial 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
            set partial 1
            continue
        }
        if {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                utl::error FLW 1311 "Cannot find driver pin $pin_name."
            }
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        } elseif {$partial && ![regexp {^  } $line]} {
            set partial 0
        }
    }
    set channel [open $::env(SPARE_NETS) w]
    foreach net $nets {
        puts $channel $net
    }
    close $channel
    utl::info FLW 1312 "[llength $nets] nets with partial parasitics: [join $nets { }]"
    exit
}

# The clock nets carry a non-default rule, and the detailed router finds their stored wires
# too close to their neighbours under it (371 spacing markers, none mended in three
# iterations), so they are routed again whole with the faulty nets, as in the ECO itself.
set names [split [string trim [read [open $::env(SPARE_NETS)]]] "\n"]
if {![llength $names]} {
    utl::error FLW 1315 "No net to route again in $::env(SPARE_NETS)."
}
remove_fillers
source flow/fastroute.tcl
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1313 "No net $name."
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr clock_nets
}
utl::info FLW 1314 "[llength $names] nets and $clock_nets clock nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(SPARE_WORK)/spare_nets_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(SPARE_OUT)
