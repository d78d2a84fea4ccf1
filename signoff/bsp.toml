# Beam-search processor sign-off

include = "signoff/bsp.limits.toml"
name = "bsp$outline"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# Outline
# The base outline is the default. The compact derivative runs with -D outline=-compact
# -D layout=build/compact -D views=views/compact, as make signoff OUTLINE=compact gives them.
[vars]
outline = ""
layout = "build"
views = "views"

[files]
synth = "build/flow/synth/bsp.v"
def = "$layout/backend/final/bsp.def"
gds = "$layout/backend/final/bsp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The run-time LEF copies add an antenna gate area to each input pin, which the kit's lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM pins with a limit no cell meets
[[timing.macro_pin]]
name = ["*macro/addr0*", "*macro/wmask0*", "*macro/addr1*"]
reason = "The macros' typical view sets a 0.04 ns transition limit on the address and mask pins, the top of its characterized range, which even buf_12 driving only the 6.9 fF pin misses (0.042 ns at the slow corner). The layout holds these pins to 0.2 ns through its run-time macro views, because the timer takes no transition limit on a pin from the constraints, and sign-off holds them to the constraints' 0.75 ns data limit. Timing through them is an extrapolated estimate. Port 1's read stream drives addr1 on the three codebook macros, and the run-time views give addr1 the same 0.2 ns limit as addr0 and wmask0, so the layout holds these live pins to it as well. On the queue and statistics macros addr1 is tied off. make report-transitions lists the worst transition of each pin group."

[power]
workload = "test=workload"

# Committed hand-off views, refreshed by make refresh-views
[[rebuilt]]
committed = "$views/bsp.lef"
built = "$layout/backend/final/bsp.lef"

[[rebuilt]]
committed = "$views/bsp.*.lib"
built = "$layout/backend/final/bsp.*.lib"

# The view check must miss no arc of the model
[[fault]]
name = "dropped_arc"
build = "tclsh tests/cases/views/model_arc_dropped.tcl $layout/backend/final"
command = "make check-views LAYOUT=$layout"
says = "arc missing from the model"
needs = ["$layout/backend/final/bsp.v", "$layout/backend/final/bsp.ss_100C_1v60.spef", "$layout/backend/final/bsp.ff_n40C_1v95.spef"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops become scan flops after the floorplan and the chains are stitched by location after the first global placement; scan_out is tied low in the RTL."

# Asynchronous reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "Both reset pins are asynchronous to the clocks; each enters a two-flop synchronizer in the AXI clock, and every register that they clear is cleared synchronously."

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "The registers are 32-bit words, so address bits 1:0 select nothing, and the interface ignores the protection bits."
