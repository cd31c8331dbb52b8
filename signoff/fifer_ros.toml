# Fifer-ROS sign-off configuration; the limits are the specification's
include = "signoff/fifer_ros.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fifer_ros/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Both neighbours abut, so every input is driven by a small buffer and every output sees 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[sim]
models = ["tb/models/sg13g2_slgcp_1.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Both test modes keep the functional port budgets; scan ports get 40% of the test period
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 18.0]

# scan_en has a window of its own in capture, which opens after ring_clk's last shift edge at the tester's 5 ns skew
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers on their own clocks"

# Settings copy (ring_clk to clk) and status counts (clk to ring_clk), each a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.cfg_valid", "u_settings_sync.copy_acknowledge", "u_settings_sync.copy_request", "u_settings_sync.status_acknowledge", "u_settings_sync.status_request"]
reason = "request, acknowledge and ready bits of the two handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.snapshot"]
to = ["u_settings_sync.staging"]
reason = "the settings snapshot is held while copy_request is high, and staging loads only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.counter_snapshot"]
to = ["u_settings_sync.status_censored", "u_settings_sync.status_dropped", "u_settings_sync.status_dwells"]
reason = "the count snapshot is held while status_request is high, and the status registers load only after the synchronized request"

[[allow]]
what = "latch"
names = ["scan_lockup_into_ring", "scan_lockup_from_ring"]
reason = "lockup latches where scan chain 0 passes between the clk and ring_clk trees"
