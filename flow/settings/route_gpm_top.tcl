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
set clock_split_gap 30.0
set cts_hold_margin 10

# Routing
set route_layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 30
set route_antenna_iterations 3
set route_end_iteration 64

# The tree builder's default macro cluster spans 467 um here, and one leaf buffer drove
# all four partition clock pins over 238 um of wire (650 ps of slew at SS).
set cts_macro_cluster_diameter 50
