include = "signoff/tile_engine_revb.limits.toml"
name = "tile_engine-revb"
design = "design.json"

[vars]
synth_dir = "build/synth"
start_dir = "build/pnr"
layout_dir = "build/pnr_eco"

[files]
synth = "$synth_dir/tile_engine.v"
def = "$layout_dir/tile_engine.def"
gds = "$layout_dir/tile_engine.gds"

[frozen]
start = "$start_dir/tile_engine.def"
keep = ["clock_tree", "logic", "outline", "pins"]
except = ["out_*"]
reason = "revision B moves every out_* port to the east third of the north edge; the rest of the pins, the clock tree, the logic and the outline stay as revision A routed them"

# The specification allows 1,200 standard cells added or moved in all
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1200

[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/revb/capture.sdc"]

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
workload = "test=workload,case=workload"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM view limits address and mask pins to 0.04 ns, the end of its own tables, which no driver over a placed wire meets; sign-off holds them to the SDC's 0.75 ns design limit, the layout repairs every SRAM data input to 0.20 ns at ss, and the project's SRAM slew check (make check-sram-slew) fails any pin over 0.20 ns at ss in any mode"
