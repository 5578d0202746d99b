# Top clock tree and routing settings

# Clock tree
set repair_corners {slow fast}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {fakeregfile_128x64 {wclk rclk}}
set cts_repair_tns 100
set cts_repair_passes 40
set cts_hold_buffer_percent 40
set cts_report_corners {slow fast typ}
# Registers on either side of a regfile column (16.7 um for the two middle columns) share no
# leaf: in run sig-1 one leaf reached across with 87.6 ps of clock-pin slew at TT.
set clock_split_gap 15.0
# A leaf buffer farther than this from its registers' centroid moves to it (um)
set clock_leaf_pull_distance 12.0
# A leaf farther than this from its branch buffer takes the nearest branch (um)
set clock_rehang_distance 100.0
set clock_rehang_max_loads 16
# Gated branches more than this early or late against the mean register arrival
# are moved (ps at SS), by buffers of about clock_buffer_delay ps
set clock_gate_balance 20.0
set clock_buffer_delay 24.0
# Two partition clock pins that face each other across the spine shared one leaf
# (61 ps of clock slew at TT), with no gap in x between them.
set clock_split_axes {x y}
set cts_hold_margin 10
# Calls of the hold repair at the tree stage, while hold still fails (cts.tcl)
set cts_hold_rounds 4

# Routing
# Slew and capacitance margins (percent) of the repair on the global routes. At 20 and 10,
# run sig-6's rerouted top had six pins at up to 343 ps of slew against 320 (place10284/A),
# and run sig-5's final layout one net at 23.07 fF against 23.04 at TT.
set route_slew_margin 35
set route_cap_margin 20
# Rounds of slew repair after the hold repair's incremental route (route.tcl)
set route_slew_rounds 2
# No setup repair on the global routes, whose setup estimate is too pessimistic here;
# hold is repaired there (route.tcl)
set route_repair_setup 0
set route_repair_hold 1
set route_layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 30
set route_antenna_iterations 3
set route_end_iteration 64

# The tree builder's default macro cluster spans 467 um here, and one leaf buffer drove
# all four partition clock pins over 238 um of wire (650 ps of slew at SS).
set cts_macro_cluster_diameter 50
# Clock nets longer than this get repeaters (um). One net fed six store clock gates and
# six regfile clock buffers across 65 x 78 um. Its wire delay read 58 ps at SS on the
# placement estimate and 173 ps on the global routes, so the store's banks came 210 ps
# after the mean and hold on the global routes fell to -167 ps at FF (run flow-top-6).
# With repeaters on nets over 100 um, the same tree read -44.6 ps on a global route
# without pin access (trial grt-top-2); over 60 um, the extra levels made it -85.6 ps.
set clock_max_wire_length 100

# Port registers no later than this after the mean register arrival (ps, late arrival
# at SS). Sign-off allows 47.2 ps either way at the nominal arrival. Inputs have a
# minimum delay of 0 from the mean, so a late port register needs hold delay on
# paths that setup also times: with 30 ps here, hold repair stopped at -52 ps at FF
# on mc_tag and mc_size into the writer.
# The tester holds rst_n inactive through at-speed capture, so the registers that it
# reaches are no port registers in any at-speed mode. With rst_n here the pull diverged
# in trial cts-top-1: 39 late leaves at first, hung up to the register tree's root, and
# the mean rose by 47 ps in four rounds while the worst port register went from 50 to
# 132 ps.
set port_skew_ports {mc_* res_*}
set port_skew_target 10
# and a leaf is pulled no further than this before the mean (ps); one level is 40 to 55 ps
set port_skew_window 35
# A leaf whose port registers all come more than this before the mean is fed through
# clock buffers of about clock_buffer_delay ps (ps, late arrival at SS)
set port_skew_early 25
