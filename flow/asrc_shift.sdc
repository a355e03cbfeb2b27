# Scan mode of asrc, shift and slow capture at 50 MHz

# Clock
create_clock -name clk -period 20.0 [get_ports clk]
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
# Test mode holds the SRAMs off and opens every clock gate for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
# The same short abutting nets as in functional mode (sg13g2_buf_4 in, 10 fF out).
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
# The test controller sits elsewhere on the die and registers scan data and scan_en on clk.
# Its flops and the top-level wire get 8 ns (40%) of each 20 ns shift cycle, which leaves
# the block 12 ns to buffer from the west edge to the far end of each chain.
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports in capture
set_input_delay {*}$outside -max 3.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_input_delay {*}$outside -max 2.9 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 2.9 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max 3.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Frame syncs
# A zero input delay gives fs_in and fs_out a clock for check_setup, and the bound below times them.
set_input_delay {*}$outside 0 [get_ports {fs_in fs_out}]
# fs_in and fs_out stay asynchronous in test. One functional period bounds the wire to the first stage, as in functional mode.
set_max_delay -ignore_clock_latency 7.30 -from [get_ports {fs_in fs_out}]
# No hold relation exists for an asynchronous input, so its hold check is dropped.
set_false_path -hold -from [get_ports {fs_in fs_out}]
