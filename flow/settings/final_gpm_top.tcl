# Top post-route repair, final and GDS settings

# Post-route repair
# Corners of the repair sessions. TT is loaded for its own capacitance limits: in run
# sig-5 one net of the top passed at SS and broke its limit at TT and FF.
set eco_corners {slow fast typ}
set eco_setup_margin 5
set eco_swap_passes 20
# Hold margin of the post-route repair (ps). The repair judges the old wires, and the
# full reroute after it moved hold by up to 14 ps: trial eco-top-2 repaired to +6.0 ps
# and its extracted layout read -8.3 ps at FF.
set eco_hold_margin 20
# Repair by new and resized cells on the extracted wires, with the changed nets routed
# again (eco.tcl): setup, then hold with at most this share of cells as buffers (%)
set eco_buffer_repair 1
set eco_setup_repair 1
set eco_hold_buffer_percent 5
# The setup repair works to this margin (ps), since the reroute after it moved setup from
# -5.0 ps to -14.6 ps in run sig-6.
set eco_setup_repair_margin 10
# Rounds of setup and hold repair after the first. On run sig-6 the first round's setup
# repair, which then removed buffers, stopped in the incremental global route on GRT-0013
# (a net missing from the router's structures when it merged two nets); the setup
# repairs now keep every buffer (route_gpm_top.tcl).
set eco_repair_rounds 2
# No clock gate is clocked later for its enable (eco_gate_skew_max_stages). On run sig-6's
# routed top the resizer's insert_buffer stopped the stage with a floating-point signal
# in the detailed placer's legal position search (dpl::Opendp::pointOffMacro), while it
# placed the buffers chosen for u_sequencer.u_job_gate.u_icg and u_writer.u_beat_gate.u_icg.
# Flavor swaps on the extracted wires after the reroute, with this hold margin (ps)
set eco_post_route_swaps 1
set eco_post_route_hold_margin 6
# Hold floor of the clock buffer swaps after the reroute (ps)
set eco_skew_hold_margin 2
# Paths under the setup margin take a slower flavor of the clock buffer above their
# capture clock pin, or a faster one above their launch clock pin, this many levels
# up at most (eco_clock.tcl)
set eco_leaf_levels 2
# and keep the registers of these ports within this distance of the mean arrival (ps),
# under the specification's 5% of the period (47.15 ps)
set eco_port_skew_ports {mc_* res_* ring_in_* ring_out_* tms tdi tdo}
set eco_port_skew_limit 46.0
# Port registers take faster or slower clock buffers up to this many levels above them
# until they lie within this distance of the mean (ps). The target leaves room for
# the setup swaps after it.
set eco_speed_levels 3
set eco_port_skew_target 42.0
# The post-route session times the partition clock pins with this much more setup
# uncertainty (ps, constraints/gpm_top/clocks.tcl), so that its swaps leave the paths
# into the partitions the margin that their views lack. Only that session takes it:
# through placement, tree and repair the guard changed the placement of run sig-9,
# and its tree put the writer's port registers 63.7 ps after the mean, against
# 20.1 ps in run sig-8.
set eco_partition_setup_guard 10
# No clock buffers are added after the tree stage. In trial eco-top-8 and its probes
# on sig-7's routed top, clock nets changed in the database alone stopped the setup
# repair that follows on EST-0104 (inconsistent parasitics state), insert_buffer
# stopped in the detailed placer (dpl::Opendp::pointOffMacro) unless
# detailed_placement had run in the session, and taking out a trial buffer with
# remove_buffers stopped the global router on GRT-0013.
# No repeaters for nets over the slew or capacitance limit (eco_split_cell). They are
# placed by insert_buffer -location, which the gate step above showed can stop the
# stage at some locations on this layout.

# Final
# Each threshold flavor takes fillers of its own implant.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set spef_corners {slow fast typ}
set final_report_corners {slow fast}
# These modes are timed with scan_en free, because OpenSTA stops the clock at an
# ICG whose SE is held high.
set scan_en_free_modes {shift}
set final_report_modes {func bist shift capture tap}

# GDS
# The fakeram and fakeregfile views come without layout, so their cells stay empty in the stream.
set gds_allow_empty {fakeram7_.* fakeregfile_.*}
