include = "signoff/gpm_part.limits.toml"
design = "designs/gpm_part.json"

# The build folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/gpm_part/1_synth.v"
odb = "$build/gpm_part/6_final.odb"
gds = "$build/gpm_part/6_final.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/gpm_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gpm_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gpm_part/capture.sdc"]

# Port budgets
# Every spine port gets half the clk period outside the partition, which the
# constraints derive from the top's spine. part_id is tied at the top.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "part_id*"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "bc_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "seq_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "bist_start"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "best_*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "bist_done"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "bist_fail*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

# Line and prefix RAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched into the placed partition, and with scan_en low every scan flop takes its functional input."

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold each chain for half a cycle where it leaves the partition or changes clock domain, so that shift keeps its hold margin across the skew between the two sides."

[power]
workload = "test=workload"
