kind = "block"
kit = "ihp-sg13g2"
# synthesized cells at SLOTS = 32 (run 010)
cells = 93000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# fabric receive, from rx_clkN at the pin
[[timing.port]]
name = "fab*_rx_*"
modes = ["func"]
input_ns = [2.0, 7.5]
against = "pin"

# fabric transmit, from the forwarded clock at the pin
[[timing.port]]
name = "fab*_tx_*"
modes = ["func"]
output_ns = [-1.5, 6.0]
against = "pin"

[[timing.port]]
name = "loc_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained workload, every port busy: 160 cycles per 40-word packet at the link rate
[[goal]]
figure = "bench_cycles_per_packet"
max = 161

# first flit in to first flit out, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline delivered at RTL freeze, die 1,940.64 by 2,249.10 um
[[goal]]
figure = "die_area_um2"
max = 4364700
