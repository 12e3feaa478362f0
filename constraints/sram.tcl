# SRAM MACROS
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]

# The view limits address and mask slew to 0.04 ns, the end of its own tables, which no driver over a
# placed wire meets. Synthesis and sign-off read a copy of the view without that limit, and the layout
# one that limits every SRAM data input to 0.20 ns, since an SDC limit cannot name a pin.
set_max_transition 0.75 [current_design]
