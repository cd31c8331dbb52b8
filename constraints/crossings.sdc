# Crossings between the asynchronous clocks of the functional mode

# The clocks are asynchronous. Settings and status cross through toggle handshakes, so each direction is bounded to one
# main-clock period to keep the held word settled before the synchronized toggle, and hold between the clocks is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
