# Constraints of one mode as timed on the final layout, and the LEF abstract

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/asrc_slow.spef
set clock_tree_built 1
read_sdc flow/asrc_$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/asrc_$::env(VIEW_MODE).sdc
if {$::env(VIEW_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/asrc.lef
}
