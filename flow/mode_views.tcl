# Timing model of one mode at one corner, or the mode's constraints as timed on the layout
# Each model is written in a session with only its own corner loaded. With both loaded, the
# fast model took the slow corner's clock-to-output and hid hold misses at the top.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $views/asrc_$corner.spef
set clock_tree_built 1

# Constraints as timed, and the abstract
if {$::env(VIEW_STEP) eq "constraints"} {
    read_sdc flow/asrc_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/asrc_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/asrc_bloated.lef
    }
    exit
}

# Model constraints, and the slew of each input as its driver gives it on the layout
# The clock port's driving cell would be counted into every arc and make hold at the top look
# better than flat timing, so the model's copy of the SDC leaves it out. The model check
# times the block flat with this copy.
if {$::env(VIEW_STEP) eq "slews"} {
    set in [open flow/asrc_$mode.sdc]
    set sdc [read $in]
    close $in
    if {[regsub -all -line {^set_driving_cell [^\n]*\[get_ports clk\]$} $sdc {} sdc] != 1} {
        utl::error FLW 962 "The clock port's set_driving_cell is not one line of flow/asrc_$mode.sdc."
    }
    set out [open $views/model_${mode}_$corner.sdc w]
    puts -nonewline $out $sdc
    close $out
    read_sdc $views/model_${mode}_$corner.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/asrc_$corner.spef

    set out [open $views/model_${mode}_${corner}_slews.sdc w]
    foreach port [all_inputs -no_clocks] {
        foreach rf {rise fall} {
            foreach min_max {min max} {
                set slew [get_property $port slew_${min_max}_$rf]
                puts $out "set_input_transition -$rf -$min_max $slew \[get_ports {[get_full_name $port]}\]"
            }
        }
    }
    close $out
    exit
}

# Model
# The inputs' driving cell is the chip's, which times it into the model's pin capacitance.
# Left in here, its delay would be counted once more inside every input arc, which made hold
# 0.02 to 0.05 ns optimistic at the inputs. The model is written from the slew that the
# driver gives at each pin instead.
set in [open $views/model_${mode}_$corner.sdc]
set sdc [read $in]
close $in
if {[regsub -all -line {^set_driving_cell [^\n]*\[all_inputs -no_clocks\]$} $sdc {} sdc] != 1} {
    utl::error FLW 963 "The inputs' set_driving_cell is not one line of $views/model_${mode}_$corner.sdc."
}
set out [open $views/model_${mode}_${corner}_writer.sdc w]
puts -nonewline $out $sdc
close $out
read_sdc $views/model_${mode}_${corner}_writer.sdc
read_sdc $views/model_${mode}_${corner}_slews.sdc
set_propagated_clock [all_clocks]

# The SPEF is read again after the SDC, whose set_load is otherwise timed wrongly.
read_spef $views/asrc_$corner.spef

# The tree inside the block is propagated into every arc, and the chip's own latency up to
# the clk pin comes on top, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name asrc_${mode}_$corner $views/asrc_${mode}_$corner.lib

# Early and late arrival at each output
# write_timing_model gives each output one clock-to-output arc, from the late side. The kit's
# Liberty gives input pins a range of capacitance, and hold paths take its lower bound, so the
# early clock reaches the output registers up to 0.07 ns sooner. The hold model takes these
# arrivals, under the conditions of the model: no port load and no derate.
set_load 0 [all_outputs]
unset_timing_derate
set out [open $views/model_${mode}_${corner}_outputs.txt w]
foreach port [all_outputs] {
    foreach rf {rise fall} {
        set arrivals {}
        foreach min_max {max min} {
            set ends [find_timing_paths -${rf}_to $port -path_delay $min_max]
            if {[llength $ends]} {
                lappend arrivals [format %.5f [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]
            }
        }
        if {[llength $arrivals] == 2} {
            puts $out "[get_full_name $port] $rf [join $arrivals]"
        }
    }
}
close $out
