# Top flow settings

# Floorplan
set core_margin 1.08
set partition_master gpm_part
set partition_index_pattern {u_part([0-9]+)}
set upper_partitions {0 1}
set lower_partitions {2 3}
set spine_height 40.0
set partition_channel 4.32

# Partitions stand on this x step so that their pins meet the top's M3 and M5 tracks.
set partition_step 0.432

# The store region holds the regfile columns and the reader's unskew logic beside them.
set store_width 100.0
set regfile_master fakeregfile_128x64
set regfile_index_pattern {u_bank([0-9]+)}
set regfile_columns 4
set regfile_channel 19.44
set macro_halo 1.08
# The macros' signal pins lie on M4; the floorplan stands each macro so that they fall on M4 tracks.
set macro_pin_layer M4
set min_row_length 14.0

# Pins
set pin_layers_west {M4 M6}
set pin_layers_east {M4 M6}

# North pins start on M7, the only layer that crosses the upper partitions to the spine.
set pin_layers_north {M7 M5}

set pin_length 0.192
set pins_west {mc_*}
set pins_east {res_*}
set pins_north {clk ring_clk rst_n ring_rst_n ring_* tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25

# Power grid
set supply_top_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.224
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_spacing 3.4
set m8_strap_pitch 10.0
set m9_strap_width 1.6
set m9_strap_spacing 3.4
set m9_strap_pitch 10.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_size 16.0

# Placement
set place_density 0.55
set tap_distance 25
set place_repair_timing 1
set place_repair_tns 20
set place_repair_passes 40
set congestion_iterations 5

# Repair can drop a wire buffer over the middle of a partition, up to 112 um from the nearest row.
set detail_max_displacement 120

# Timing reports
set report_modes {func bist capture}

# Clock tree
set repair_corners {slow fast}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {fakeregfile_128x64 {wclk rclk}}
set cts_repair_tns 100
set cts_repair_passes 40
set cts_hold_buffer_percent 40
set cts_report_corners {slow fast typ}
set cts_hold_margin 10

# Routing
set route_layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 30
set route_antenna_iterations 3
set route_end_iteration 64

# Final
# Each threshold flavor takes fillers of its own implant.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set spef_corners {slow fast typ}
set final_report_corners {slow fast}
set final_report_modes {func bist shift capture tap}

# GDS
# The fakeram and fakeregfile views come without layout, so their cells stay empty in the stream.
set gds_allow_empty {fakeram7_.* fakeregfile_.*}
