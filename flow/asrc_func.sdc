# Functional mode of asrc at 137 MHz

# Clock
create_clock -name clk -period 7.30 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Test inputs
# The flow leaves both free so that shift paths get hold repair.
if {![info exists test_inputs_free]} {
    # Scan and test mode are off in functional use, so scan multiplexers and clock-gate overrides leave these paths.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The receiver bank and the output port block abut the block, so a port net is a short wire
# between a modest buffer and one buffer input. We model that as sg13g2_buf_4 on every input
# (sg13g2_buf_8 on clk, the end of a tree) and 10 fF on every output, which is one
# sg13g2_buf_4 input plus about 30 um of wire.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set_input_delay {*}$outside -max 3.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream
set_input_delay {*}$outside -max 2.9 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 2.9 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# Reset
set_input_delay {*}$outside -max 3.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
# scan_out still shows the last register of each chain here, so the scan ports keep the
# share of the period that they have in shift (40%) rather than a false path.
set_input_delay {*}$outside -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Free test inputs in the flow
# scan_en fans out to every flop across the die and only switches at the 50 MHz shift rate,
# so the flow gives it and test_mode the whole functional cycle. The shift mode holds
# scan_en to its real budget.
if {[info exists test_inputs_free]} {
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# Frame syncs
# A zero input delay gives fs_in and fs_out a clock for check_setup, and the bound below times them.
set_input_delay {*}$outside 0 [get_ports {fs_in fs_out}]
# fs_in and fs_out are asynchronous levels into two-stage synchronizers. One period bounds the
# wire from the pin to the first stage, so an edge is sampled in the cycle after it arrives.
set_max_delay -ignore_clock_latency 7.30 -from [get_ports {fs_in fs_out}]
# No hold relation exists for an asynchronous input, so its hold check is dropped.
set_false_path -hold -from [get_ports {fs_in fs_out}]
