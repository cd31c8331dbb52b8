# Fifer-ROS flow constraints
# Functional clocks with scan_en and scan_mode left free, so that repair also sees the shift paths and the test enables.

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The flow reads a copy of this file from its results folder, so the shared part is found from the project root.
source $::env(PROJECT_ROOT)/constraints/interfaces.sdc
source $::env(PROJECT_ROOT)/constraints/crossings.sdc

# Test enables
# scan_en and scan_mode are constant in functional mode and switch only at the 40 ns shift clock, so their paths
# are bounded to 30 ns here. The bound names the ports, so it also overrides the 7.5 ns bound between the clocks.
# Without it, repair buys thousands of buffers for the enable trees.
set_max_delay 30.0 -from [get_ports {scan_en scan_mode}]
