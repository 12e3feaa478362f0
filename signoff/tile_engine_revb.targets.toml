# Revision B's budgets on the wide buses. This file is included ahead of the
# locked limits, so that its entry is the first that matches and binds.
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
