# Fifer-ROS scan capture mode

# Clocks
# In the capture cycle the tester pulses clk at 0 ns and ring_clk at 30 ns, so ring_clk registers capture after
# scan_en has settled and after the clk registers' new values. The two clocks are timed together with that offset.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 -waveform {30.0 35.0} [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Tester skew
# Each capture edge may lie up to 5 ns from its place in the cycle at the block's pins, timed as uncertainty between
# the clocks.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] 5.0
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] 5.0

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode stays high from the first shift to the last, which opens every clock gate and bypasses the reset
# synchronizers. scan_en is timed at every scan flop, its fall before the capture edge and its rise after it.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive through the capture, as in the shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] interfaces.sdc]

# Scan enable
# scan_en falls after the last shift edge, and rises after the capture, 5 to 16 ns after the mean clk arrival. The
# window opens 5 ns late because the tester may place ring_clk's last shift edge up to 5 ns after clk's.
set_input_delay {*}$main_outside -min 5.0 [get_ports scan_en]

# The capture waveform has no ring_clk edge at the last shift, so the default hold check at the ring_clk scan enables
# falls on the ring_clk edge 10 ns before scan_en's clk edge. A minimum delay of zero moves that check onto the clk
# edge, where both clocks rise in the last shift, and the 5 ns uncertainty between the clocks still applies.
set_min_delay 0.0 -from [get_ports scan_en] -to [get_pins -filter "lib_pin_name == SCE" [all_registers -clock ring_clk -data_pins]]
