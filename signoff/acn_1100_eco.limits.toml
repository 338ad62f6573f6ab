kind = "block"
kit = "asap7"

# PORT BUDGETS
# Revision B at 1.1 GHz, with revision B's shares of the period: 52% for the request inputs and 50% for the
# notification outputs. These entries come ahead of the locked file's, so they bind for the ports that they name.
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.473]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ntf*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
