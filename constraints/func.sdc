# Fifer-ROS functional mode

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan is off in functional mode, so the shift paths and the clock-gate test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]
