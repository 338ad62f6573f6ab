kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the estimate of about 48,000 cells
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The macro's 3 mW at 1.0 GHz, scaled with the clock.
[power]
macro_mw.fakeregfile_128x64 = 3.3

# CLOCKS
# Speed grade: core_clk at 1.1 GHz, cfg_clk at half of it.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# The base revision's budgets kept as the same share of the shorter period: 40% for the request and
# notification ports, 45% for AXI4-Lite.
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ntf*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.818]
output_ns = [0.0, 0.818]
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
# The speed grade fits the base revision's slot in the top level's floorplan.
[[goal]]
figure = "die_area_um2"
max = 25300
