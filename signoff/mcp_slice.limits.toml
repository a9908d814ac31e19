# Wirksworth-MCP slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.0192]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=peak_workload"

# Slice outline at 63% utilization, declared at RTL freeze (341.172 x 121.23 um)
[[goal]]
figure = "die_area_um2"
max = 41400
