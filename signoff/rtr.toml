include = "signoff/rtr.limits.toml"
design = "design.json"
patience = 4

# flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/rtr/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rtr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rtr/$variant/6_final.gds"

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

# scan lockup latches, one at each change of clock domain along a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock domain for half a cycle, so the next domain's first flop cannot take it early in shift"
