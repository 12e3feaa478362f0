# SRAM MACROS
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]

# The kit's view limits address and mask slew to 0.04 ns, the end of its own tables, which no driver
# over a placed wire meets. Sign-off reads the kit's view as shipped and holds those pins to the limit
# below. The tools read run-time copies, since the 0.04 ns limit stops design repair at ss. Synthesis,
# the layout up to global placement, the hand-off views and the project's checks read a copy without
# the three 0.04 ns limits. From detailed placement on, the layout reads a second copy that sets
# 0.20 ns on every data input, since an SDC limit cannot name a pin.
#
# The run-time LEF adds 0.06 um2 of antenna gate area to every input, which the kit's LEF leaves out.
# The kit's netlist puts 0.60 um2 behind each data input (one input flop, 1 by 0.15 um n-channel and
# 3 by 0.15 um p-channel) and 0.22 um2 behind each clock, so antenna ratios into the macros read high.
set_max_transition 0.75 [current_design]
