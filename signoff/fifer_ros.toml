# Fifer-ROS sign-off configuration; the limits are the specification's
include = "signoff/fifer_ros.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fifer_ros/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fifer_ros/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fifer_ros/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
