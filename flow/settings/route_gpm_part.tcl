# Partition clock tree and routing settings

# Clock tree
set repair_corners {slow fast}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {fakeram7_64x256 clk}
set cts_repair_tns 100
set cts_repair_passes 40
set cts_hold_buffer_percent 40
set cts_report_corners {slow fast typ}

# A clock leaf whose registers lie farther apart than this is split in two.
set clock_split_gap 30.0
# A leaf buffer farther than this from its registers' centroid moves to it (um). With the
# fanout limit of 32, one lane leaf buffer stood 75 um from its 14 registers (120 ps of
# clock-pin slew at TT in trial flow-part-4).
set clock_leaf_pull_distance 12.0

# Flat timing at the top sees hold inside a partition some 5 ps worse than here.
set cts_hold_margin 10

# Routing
# Slew and capacitance margins (percent) of the repair on the global routes
set route_slew_margin 20
set route_cap_margin 10
# M2 carries most of the cell pin access, so it keeps more spare tracks than the upper layers.
set route_layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15}
set route_congestion_iterations 30
set route_antenna_iterations 3
set route_end_iteration 64


# The free register tree's root moves up its delay chain while the tree's registers lie
# this late on average (ps at SS). In run sig-6 they came 38 ps after the mean, and the
# port registers among them up to 62.6 ps in sign-off, against the 47.15 ps bound.
set clock_root_balance 12
