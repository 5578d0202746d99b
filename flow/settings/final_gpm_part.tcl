# Partition post-route repair, final and GDS settings

# Post-route repair
# Corners of the repair sessions. TT is loaded for its own capacitance limits: in run
# sig-5 one net of the top passed at SS and broke its limit at TT and FF.
set eco_corners {slow fast typ}
# Late paths are swapped to SLVT until they have this much slack.
set eco_setup_margin 5
set eco_swap_passes 20

# Early paths are swapped to a slower flavor, and hold is repaired, until they have
# this much hold slack.
set eco_hold_margin 10

# Repair by new and resized cells on the extracted wires, with every wire routed
# again (eco.tcl): setup, then hold with at most this share of cells as buffers (%).
# The flavor swaps left run flow-part-3 at -37.0 ps (a select net of u_edge with 119
# loads on one BUFx24) and hold at -8.4 ps at FF.
set eco_buffer_repair 1
set eco_setup_repair 1
set eco_hold_buffer_percent 5
set eco_repair_rounds 3
# Repeater for nets over the slew or capacitance limit (eco_cells.tcl)
set eco_split_cell BUFx6f_ASAP7_75t_SL
# Flavor swaps on the extracted wires after the reroute, with this hold margin (ps)
set eco_post_route_swaps 1
set eco_post_route_hold_margin 6
# Hold floor of the clock buffer swaps after the reroute (ps)
set eco_skew_hold_margin 2
# Port registers take faster or slower clock buffers up to this many levels above them
# until they lie within this distance of the mean (ps, eco_clock.tcl), under the
# specification's 5% of the period (47.15 ps). Run sig-8 read u_bist.fail[2]_reg
# 47.6 ps early at SS.
set eco_port_skew_ports {bc_* seq_* bist_* best_* scan_in* scan_out*}
set eco_speed_levels 3
set eco_port_skew_target 44.0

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
set final_report_modes {func bist shift capture}

# GDS
# The fakeram views come without layout, so their cells stay empty in the stream.
set gds_allow_empty {fakeram7_.*}
