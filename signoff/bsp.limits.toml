# Beam-search processor limits

kind = "block"
kit = "sky130hd"
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM supply assumption
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_slew_ns = 0.75

# Scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.4]

# Core clock, 76.8 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

# Scan ports and all others in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Snapshot input and beam commands
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput, ten lane updates per 8-cycle snapshot
[[goal]]
figure = "bench_updates_per_snapshot"
min = 10.0

# The same when every hypothesis decides on its first snapshot
[[goal]]
figure = "bench_updates_per_snapshot_first_snapshot"
min = 10.0

# Latency without contention
[[goal]]
figure = "bench_accept_to_command_cycles"
max = 4

[[goal]]
figure = "bench_accept_to_child_cycles"
max = 7

# Outline frozen with the RTL, 3:2 at 46%, die 2816.58 x 1884.96 um
[[goal]]
figure = "die_area_um2"
max = 5309141
