# Top clock crossings

# Resets
# Each reset reaches its first synchronizer stage within one period of its
# own clock, input delay included. The input delays count from the mean
# register arrival, so these bounds keep the clock latency on both sides.
set core_reset_stage [register_pins u_rst_sync.u_sync.stage1*/D]
set ring_reset_stage [register_pins u_ring_rst_sync.u_sync.stage1*/D]

# rst_n is asynchronous to clk and enters through a two-stage synchronizer.
set_max_delay $clk_period -from [get_ports rst_n] -to $core_reset_stage
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# ring_rst_n is asynchronous to ring_clk and enters through a two-stage synchronizer.
set_max_delay $ring_clk_period -from [get_ports ring_rst_n] -to $ring_reset_stage
# An asynchronous input has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# The configuration side also watches ring_rst_n through a two-stage
# synchronizer of its own, to hold off captures while the ring is in reset.
set ring_reset_watch [register_pins u_config.u_sync_ring_reset.stage1*/D]
# Like the ring's own first stage, it sees the port within one ring_clk period.
set_max_delay $ring_clk_period -from [get_ports ring_rst_n] -to $ring_reset_watch
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_watch

# Every bound from here on is one clk period (943 ps) from launch to capture,
# without clock latency, in every mode. The clk side then sees each crossing
# within the synchronizer latency that the handshakes count on.
set crossing_bound 943

# Configuration handshake
set request_stage [register_pins u_config.u_sync_req.stage1*/D]
set answer_stages [concat \
  [register_pins u_ring.u_sync_ack.stage1*/D] \
  [register_pins u_ring.u_sync_need.stage1*/D]]
set staging [concat \
  [register_pins u_config.staged_count*/D] \
  [register_pins u_config.staged_pairs*/D]]

# cfg_req crosses from ring_clk into its synchronizer in u_config.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_stage
# Synchronizer input, asynchronous to its launch clock.
set_false_path -hold -from [get_clocks ring_clk] -to $request_stage

# cfg_ack and cfg_need cross from clk into their synchronizers in u_ring.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $answer_stages
# Synchronizer inputs, asynchronous to their launch clock.
set_false_path -hold -from [get_clocks clk] -to $answer_stages

# The committed set is held by the ring node from before cfg_req rises until
# cfg_ack has fallen, and staging loads it only on the third clk cycle that
# the synchronized request is seen high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $staging
# Qualified data, stable whenever staging samples it.
set_false_path -hold -from [get_clocks ring_clk] -to $staging

# BIST run and status
set bist_request_stage [register_pins u_bist.u_sync_request.stage1*/D]
set status_stages [concat \
  [register_pins u_tap.u_sync_done.stage1*/D] \
  [register_pins u_tap.u_sync_tag.stage1*/D]]
set status_copy [register_pins u_tap.status*/D]

# The TAP's two run request lines, one raised at each start, cross from tck
# into their synchronizer in u_bist.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $bist_request_stage
# Synchronizer input, asynchronous to its launch clock.
set_false_path -hold -from [get_clocks tck] -to $bist_request_stage

# Done and its tag cross from clk into their synchronizers in u_tap.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_stages
# Synchronizer inputs, asynchronous to their launch clock.
set_false_path -hold -from [get_clocks clk] -to $status_stages

# The fail bits change only when a run ends, before done rises, and the TAP
# copies them once it sees done with the tag of its latest start.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_copy
# Qualified data, stable whenever the TAP copies it.
set_false_path -hold -from [get_clocks clk] -to $status_copy

# Scan paths between clk and ring_clk
# The chain that holds the ring_clk flops changes to clk flops through a
# lockup latch on ring_clk. That path carries data only with scan_en high,
# where the tester runs the two clocks in phase, so shift times it as a
# synchronous path. In the other modes scan_en is low and no scan input is
# selected, so nothing crosses there; the path still gets the crossing bound,
# like every other path between the two clocks, and no hold relation.
# The scan_in ports, which start the chain, are left out of those modes with
# the other chain ends in ports.tcl.
if {!$scan_shift} {
  set scan_lockups [get_pins -quiet scan_lockup_*/Q]
  if {[llength $scan_lockups]} {
    set_max_delay $crossing_bound -ignore_clock_latency -through $scan_lockups -to [get_clocks clk]
    set_false_path -hold -through $scan_lockups -to [get_clocks clk]
  }
}

# The first chain starts with the ring_clk flip-flops, so scan_in, whose budget
# counts on clk, also reaches ring_clk. Outside shift that path carries nothing
# (scan_en is low) and is bounded by the tester's shift period of 10 ns, the
# period that shift times it at, with no hold relation. The implementation
# constraints time the chain ends for hold instead (ports.tcl).
if {!$scan_shift && !([info exists scan_ends_timed] && $scan_ends_timed)} {
  set scan_shift_period 10000
  set_max_delay $scan_shift_period -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks ring_clk]
}
