kind = "block"
kit = "asap7"

# PORT BUDGETS
# Revision B. These entries come ahead of the locked file's, so they bind for the ports that they name.
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ntf*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
