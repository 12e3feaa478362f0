kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Wide buses at revision B's budgets
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
against = "mean"

[[timing.port]]
name = ["flag_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.6]
against = "mean"

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_mpixels_per_s"
min = 300.0

# Outline at 45% utilization of the netlist frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6740000.0
