# Port interfaces, shared by every mode
# Clocks and case analysis come first, from the mode's own file.

set main_period [get_property [get_clocks clk] period]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample port
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_input_delay {*}$main_outside -max 2.6 $sample_inputs
set_input_delay {*}$main_outside -min 0.0 $sample_inputs
set_output_delay {*}$main_outside -max 3.0 [get_ports smp_ready]
set_output_delay {*}$main_outside -min 0.0 [get_ports smp_ready]

# Result port
set_input_delay {*}$main_outside -max 2.6 [get_ports res_ready]
set_input_delay {*}$main_outside -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$main_outside -max 3.0 $result_outputs
set_output_delay {*}$main_outside -min 0.0 $result_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# Scan ports get 40% of the main-clock period, which is 16 ns in the shift and capture modes.
set scan_budget [expr {0.4 * $main_period}]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$main_outside -max $scan_budget $scan_inputs
set_input_delay {*}$main_outside -min 0.0 $scan_inputs
set_output_delay {*}$main_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$main_outside -min 0.0 [get_ports {scan_out[*]}]
