# Slack at every port of the block, timed flat or through its timing model, at one corner
# MODEL_SIDE=flat|model MODEL_MODE=func MODEL_CORNER=slow MODEL_LIBS=... openroad -exit scripts/model_ports.tcl
#
# Both sides use the model's own conditions: the mode's SDC without the clock port's driving
# cell, every port delay zero against clk, and neither derate nor uncertainty, since the
# model carries neither. The two sides must then agree port by port.

set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}

if {$side eq "flat"} {
    read_db $::env(MODEL_ODB)
    read_spef $views/asrc_$corner.spef
    set clock_tree_built 1
    read_sdc $views/model_${mode}_$corner.sdc
} else {
    # The block as the one instance of a wrapper with the same ports, the setup model for
    # max paths and the hold model for min paths
    read_liberty -max $views/asrc_${mode}_$corner.lib
    read_liberty -min $views/asrc_${mode}_${corner}_hold.lib
    read_lef $::env(MODEL_TECH_LEF)
    read_lef $views/asrc.lef
    set in [open $views/asrc.lef]
    set lef [read $in]
    close $in
    set order {}
    foreach {match name direction} [regexp -all -inline {PIN (\S+)\n\s+DIRECTION (\w+) ;\n\s+USE SIGNAL} $lef] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name match base bit
        if {![info exists width($base)]} {
            lappend order $base
            set width($base) -1
            set kind($base) [string tolower $direction]
        }
        if {$bit ne ""} {
            set width($base) [expr {max($width($base), $bit)}]
        }
    }
    set out [open $views/model_wrapper_${mode}_$corner.v w]
    puts $out "module wrapper ([join $order {, }]);"
    foreach base $order {
        set range [expr {$width($base) >= 0 ? "\[$width($base):0\] " : ""}]
        puts $out "  $kind($base) $range$base;"
    }
    set connections {}
    foreach base $order {
        lappend connections ".$base\($base\)"
    }
    puts $out "  asrc block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $views/model_wrapper_${mode}_$corner.v
    link_design wrapper
    set in [open $views/model_${mode}_$corner.sdc]
    set sdc [read $in]
    close $in
    # The SDC's port budgets refer to pins inside the block, so only its clock, case analysis,
    # drivers and loads are kept.
    set kept {}
    foreach line [split $sdc "\n"] {
        if {[regexp {^\s*(create_clock|set_case_analysis|set_driving_cell|set_load)\M} $line]} {
            lappend kept $line
        }
    }
    eval [join $kept "\n"]
}
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    read_spef $views/asrc_$corner.spef
}
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
unset_output_delay [all_outputs]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]

# Slack of each port, setup and hold
proc worst {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}
foreach port [concat $inputs [all_outputs]] {
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    puts "port [get_full_name $port] setup [worst max $way $port] hold [worst min $way $port]"
}
puts "PASS: ports timed"
