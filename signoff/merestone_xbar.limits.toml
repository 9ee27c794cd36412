kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.146
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "bypass_in"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "bypass_out"
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[goal]]
figure = "bench_egress_gbps"
min = 26.59

[[goal]]
figure = "bench_copies_lost"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 44

[[goal]]
figure = "die_area_um2"
max = 5383184
