include = "signoff/tile_engine_85mhz.limits.toml"
name = "tile_engine-85mhz"
design = "design.json"

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr_85mhz"

[files]
synth = "$synth_dir/tile_engine.v"
def = "$layout_dir/tile_engine.def"
gds = "$layout_dir/tile_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_85mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_85mhz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_85mhz/capture.sdc"]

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
# The bench states its clock at 12.5 ns; the workload runs it at the grade's period.
workload = "+test=workload +case=workload +period_ns=11.765"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM view limits address and mask pins to 0.04 ns, the end of its own tables, which no driver over a placed wire meets; sign-off holds them to the SDC's 0.75 ns design limit, the layout repairs every SRAM data input to 0.20 ns at ss, and the project's SRAM slew check (make check-sram-slew) fails any pin over 0.20 ns at ss in any mode"
