# Fifer-ROS scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Tester skew
# The tester may place the two clocks' edges up to 5 ns apart at the block's pins, which covers the lockup latches
# with a wide margin. It is timed as uncertainty between the clocks, for setup and hold.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] 5.0
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] 5.0

# Test controls
# The tester holds scan_en and scan_mode high through the shift, which opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, so no recovery check applies in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] interfaces.sdc]

# Crossings
# The tester raises both clocks on one edge, so they are timed as one synchronous pair and the lockup latches'
# hold is checked. Every flop takes its scan input while scan_en is high, so a functional input behind a crossing
# is never captured in this mode, and its hold against the other clock is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins -filter "lib_pin_name == D" [all_registers -clock clk -data_pins]]
set_false_path -hold -from [get_clocks clk] -to [get_pins -filter "lib_pin_name == D" [all_registers -clock ring_clk -data_pins]]
