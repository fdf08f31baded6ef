include = "signoff/rtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rtr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rtr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rtr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# every port is driven by a four-times buffer and loaded with 10 fF, as the specification states
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
