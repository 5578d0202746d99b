include = "signoff/gpm_top.limits.toml"
design = "design.json"
patience = 3

# The build folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/gpm_top/1_synth.v"
odb = "$build/gpm_top/6_final.odb"
gds = "$build/gpm_top/6_final.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/gpm_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gpm_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gpm_top/capture.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/gpm_top/tap.sdc"]

# Port budgets that the specification leaves to the project
# The tester drives and strobes the chain ends with 30% of the period, and only
# while shifting.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 30.0]

# The tester strobes the chain ends only while shifting.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 30.0]

# The TAP reset is released like tms.
[[timing.port]]
name = "trst_n"
input_pct = [0.0, 45.0]

# With test_mode high the tester drives the resets as data inputs in shift,
# where a capture cycle at the shift clock tests the reset paths. It changes
# them only between patterns, with the edge accuracy of scan_en, so they take
# 10% of the period. At-speed capture holds both inactive.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_pct = [0.0, 10.0]

# Shift keeps the functional budgets on the slow clocks.
[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Store register files
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Partition RAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Hardened partition, placed four times
[[macro]]
name = "gpm_part"
lef = "$build/gpm_part/views/gpm_part.lef"
gds = "$build/gpm_part/6_final.gds"
lib = { slow = "$build/gpm_part/views/gpm_part_slow.lib", typical = "$build/gpm_part/views/gpm_part_typ.lib", fast = "$build/gpm_part/views/gpm_part_fast.lib" }
model = [
  "rtl/gpm_pkg.sv",
  "rtl/gpm_clock_gate.sv",
  "rtl/gpm_part.sv",
  "rtl/gpm_part_accum.sv",
  "rtl/gpm_part_bist.sv",
  "rtl/gpm_part_edge.sv",
  "rtl/gpm_part_lanes.sv",
  "rtl/gpm_part_load.sv",
  "rtl/gpm_part_prefix.sv",
  "rtl/gpm_part_quad_prefix.sv",
  "rtl/gpm_part_ram.sv",
  "rtl/gpm_part_search.sv",
  "rtl/gpm_part_visit.sv",
  "rtl/gpm_part_window.sv"
]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist", "tap"]
reason = "Each reset port enters its own clock through a two-stage synchronizer while test_mode is low."

# ring_rst_n is not listed here: in run sig-7 the check found no crossing of it that this
# entry could take, and failed on the entry. The shift mode is not searched.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode high bypasses the core reset synchronizer, so the tester drives rst_n as a data input of clk, timed by its input delay."

[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "The test procedure holds both resets inactive through at-speed capture, and the capture constraints fix them by case analysis."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP, which must act with tck stopped, so it drives the asynchronous set and reset pins of the TAP flops. Its release is timed to tck by its input delay (recovery and removal)."

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_reg"]
reason = "Four-phase request of a configuration transfer, from ring_clk into clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack_reg", "u_config.cfg_need_reg"]
reason = "Acknowledge of the four-phase transfer and the request for a resend after rst_n, from clk into ring_clk."

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_count*", "u_ring.cfg_pairs*"]
reason = "The committed set is held from before cfg_req rises until cfg_ack falls, and staging loads it on the third cycle of the synchronized request."

# BIST run and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*"]
reason = "Run request lines, one raised at each start, into clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status_done_reg", "u_bist.status_tag_reg"]
reason = "Done flag and the tag of its run, from clk into tck."

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_fail*"]
reason = "The fail bits change only at the end of a run, before done rises, and the TAP copies them once it sees done with the tag of its latest start."

# Chain inputs outside shift
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "bist", "capture", "tap"]
reason = "scan_en is low outside shift, so no flip-flop takes its scan input and the chain inputs carry no data into clk; the constraints time them only in shift."

# Static test control
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "Set before a test and held, and fixed by case analysis in every mode."

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched into the placed design, and with scan_en low every scan flop takes its functional input."

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold each chain for half a cycle where it leaves the partition or changes clock domain, so that shift keeps its hold margin across the skew between the two sides."

# The BIST run's March test draws more at the top than the search, so power and
# drop are taken over that test alone, the spell in which mc_ready is low.
[power]
workload = "test=bist"
mode = "bist"
from_ns = 3017.9
to_ns = 8097.9
