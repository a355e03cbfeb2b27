# Parasitics of the final layout with its density fill, at one corner
# The fill floats in the GDS. Here every fill box joins VSS as a special wire, so that the
# extraction counts it as ground, which bounds the floating fill's load from above.

set corner $::env(FILL_CORNER)
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Fill boxes as ground wires
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
    utl::error FLW 1101 "No VSS net in $::env(FILL_ODB)."
}
set fill_wire [odb::dbSWire_create $ground ROUTED]
set boxes_channel [open $::env(FILL_BOXES)]
set count 0
while {[gets $boxes_channel line] >= 0} {
    if {[llength $line] != 5} {
        utl::error FLW 1102 "Unread fill box line: $line"
    }
    lassign $line layer_name x_min y_min x_max y_max
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        utl::error FLW 1103 "Fill on unknown layer $layer_name."
    }
    odb::dbSBox_create $fill_wire $layer [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
        [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max] FILLWIRE
    incr count
}
close $boxes_channel
if {$count == 0} {
    utl::error FLW 1104 "No fill boxes in $::env(FILL_BOXES)."
}
utl::info FLW 1105 "$count fill boxes joined VSS."

# Extraction as for the hand-off views
set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(FILL_SPEF)
