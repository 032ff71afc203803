# PORT BUDGETS, SECOND STEPPING
# Read ahead of the base limits, so that these entries bind for the ports that they name.

[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.555]
