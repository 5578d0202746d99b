# gpm_top: search unit top level with four gpm_part partitions
kind = "block"
kit = "asap7"
cells = 30000

[timing]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture", "tap"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "capture", "tap"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# test access port clock
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# prediction input, west; motion compensation abuts
[[timing.port]]
name = "mc_*"
modes = ["func", "bist", "capture", "tap"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# search result, east
[[timing.port]]
name = "res_*"
modes = ["func", "bist", "capture", "tap"]
output_ns = [0.0, 0.470]
load_ff = 10

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "capture", "tap"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "capture", "tap"]
output_ns = [0.0, 2.0]

# test access port
[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift", "capture", "tap"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift", "capture", "tap"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift", "capture", "tap"]
output_pct = [0.0, 45.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeregfile_128x64 = 1.2

# sustained search throughput, 32x32 CUs
[[goal]]
figure = "bench_pair_cycles"
max = 1100

# March test of all 48 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline of four partitions, spine, store and channels, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 149400
