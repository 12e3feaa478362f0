include = "signoff/tile_engine_reva1.limits.toml"
name = "tile_engine-reva1"
design = "build/eco_flag/design.json"

[vars]
synth_dir = "build/eco_flag/synth"
start_dir = "build/pnr"
layout_dir = "build/pnr_reva1"

# The synthesized netlist of the patched RTL (make flag-synth)
[files]
synth = "$synth_dir/tile_engine.v"
def = "$layout_dir/tile_engine.def"
gds = "$layout_dir/tile_engine.gds"

# A metal-only change: the base layers, the clock tree, the ports, pins and outline of revision A's routed layout of release 1.4 stay as they are
[frozen]
start = "$start_dir/tile_engine.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# The change adds, removes, resizes and moves no cell: it wires spare cells of the base layers
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode reset_sync is bypassed and the tester drives rst_n as synchronous data, timed by its input delays"

[power]
workload = "+test=workload +case=workload +cases=build/eco_flag/source/tests/cases"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM view limits address and mask pins to 0.04 ns, the end of its own tables, which no driver over a placed wire meets; sign-off holds them to the SDC's 0.75 ns design limit, the layout repairs every SRAM data input to 0.20 ns at ss, and the project's SRAM slew check (make check-sram-slew) fails any pin over 0.20 ns at ss in any mode"
