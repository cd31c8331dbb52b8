# Asynchronous inputs and crossings of the functional mode
# The test modes hold both resets high and run both clocks from the tester, so they read neither part.

# Resets
# rst_n is asynchronous to clk and only reaches its synchronizer, so it is bounded to one main-clock period and has
# no hold check.
set_max_delay 7.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk and only reaches its synchronizer, so it gets the same bound and no hold check.
set_max_delay 7.5 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Settings and status cross through toggle handshakes, so each direction is bounded to one
# main-clock period to keep the held word settled before the synchronized toggle, and hold between the clocks is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
