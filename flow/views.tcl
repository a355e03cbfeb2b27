# Hand-off views of the final layout at one corner
# Each corner is written in a session of its own. With both loaded, the fast Liberty view took
# the slow corner's clock-to-output and hid hold misses at the top.

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics
# The kit's reference rules are nominal. Slow takes 12% more resistance and capacitance and
# fast 12% less, the spread of the kit's other rule sets.
set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/asrc_$corner.spef

# Timing model in functional mode
# The SPEF is read again after the SDC, whose set_load is otherwise timed wrongly.
# write_timing_model counts the source latency in, so it is set to zero for the model.
# write_timing_model also counts the clock port's driving cell into every arc, which makes
# hold at the top look better than flat timing, so the model's constraints leave it out.
set clock_tree_built 1
set in [open flow/asrc_func.sdc]
set sdc [read $in]
close $in
if {[regsub -all -line {^set_driving_cell [^\n]*\[get_ports clk\]$} $sdc {} sdc] != 1} {
    utl::error FLW 962 "The clock port's set_driving_cell is not one line of the SDC."
}
set out [open $views/model_$corner.sdc w]
puts -nonewline $out $sdc
close $out
read_sdc $views/model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/asrc_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name asrc_$corner $views/asrc_$corner.lib
