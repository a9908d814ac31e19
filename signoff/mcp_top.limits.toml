# Wirksworth-MCP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.0192]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.256]

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=peak_workload"

[[goal]]
figure = "bench_link_gbps"
min = 800

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Port outline at 1:1.8 with six slices in one column, declared at RTL freeze (436.05 x 786.51 um)
[[goal]]
figure = "die_area_um2"
max = 343000
