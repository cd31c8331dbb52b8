# Fifer-ROS separator: limits of the specification.
# One flat level; modes func, shift and capture; clocks clk and ring_clk.

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 placed cells planned; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock, 133 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, and the stuck-at capture cycle between shifts, at 25 MHz on both clock inputs
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample port, north edge; the front end abuts
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

# result port, south edge; the moment estimator abuts
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

# register ring, in on the west edge and out on the east edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# sustained rate, one dwell per 128 cycles at two cycles per sample (FIGURE dwell_interval)
[[goal]]
figure = "bench_dwell_interval"
max = 128

# last sample in to last result beat, one dwell alone (FIGURE dwell_latency)
[[goal]]
figure = "bench_dwell_latency"
max = 1024

# outline at RTL freeze: exactly 4:1, sized for a starting utilization of 53% of the netlist as it is placed
# (scan flops in, tie cells shared, SRAMs included), 20 um from core to die; about 3,710 x 928 um
[[goal]]
figure = "die_area_um2"
min = 3330000
max = 3560000
