kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the estimate of about 48,000 cells
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ntf*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_notifications_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# OUTLINE
# Compact derivative: the die that 64% utilization gives at 1.6:1 for the routed design's cells, spares,
# taps and macros (13,970 um2).
[[goal]]
figure = "die_area_um2"
max = 22200
