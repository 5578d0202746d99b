# gpm_part: one blend-search partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 52000

[timing]

# core clock: functional, BIST and at-speed capture
[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# core clock: scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.4

[power]
macro_mw.fakeram7_64x256 = 2.0

# outline at 52% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 25450
