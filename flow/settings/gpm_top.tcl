# Top flow settings

# Floorplan
set core_margin 1.08
set partition_master gpm_part
set partition_index_pattern {u_part([0-9]+)}
set upper_partitions {0 1}
set lower_partitions {2 3}
set spine_height 40.0
set partition_channel 4.32

# Strip between the upper partitions and the core's north edge. It is meant to keep the
# partitions off that edge, but at 1.08 um it is no wider than the partitions' halo and
# holds no rows, so the north ports' buffers stand in the spine, 110 um of M7 below
# their pins (run sig-5), and the patch stage keeps those nets on M7.
set north_strip 1.08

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
# rst_n feeds all four partitions, whose reset pins face the spine at about 195 and 433 um
# from the west end, so it stands near the middle of the edge. At the west end (trial
# flow-top-7), its path to u_part3 ran 573 um and missed setup by 22 ps after the post-route repair.
set pins_north {clk ring_clk ring_rst_n ring_* tck tms tdi tdo trst_n test_mode scan_en rst_n scan_in* scan_out*}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
# Clock nets start on M5, above the regfiles' obstructions (M1 to M4), which the M4 clock
# wires of run flow-top-6 went round.
set min_clock_layer M5
set layer_adjustment 0.25

# With M7 as its top layer, the global router takes M7 over a partition as closed,
# since the partition's obstruction covers M6 and nothing lies above M7, and north
# nets then ran through the partitions on layers they block. It is given M8 as well,
# without capacity, so that M7 stays open there. The detailed router stops at M7.
set global_route_ceiling_layer M8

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
set m7_strap_pitch 5.4

# The bumps feed M9 every 70.7 um per rail, so M8 and M9 spread the current sideways.
# They take the deck's widest strap (2.0 um) less a margin, at its 1.0 um wide-metal spacing.
set m8_strap_width 1.92
set m8_strap_spacing 1.04
set m8_strap_pitch 5.92
set m9_strap_width 1.92
set m9_strap_spacing 1.04
set m9_strap_pitch 5.92
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# The 16 register files draw a third of the top's current in a sixteenth of its area.
# Their grid adds wide M5 and M7 straps over each macro, so that the current reaches the
# M4 pins through many V4 cuts. M6 keeps the core pitch there, because it is the only
# horizontal layer open to signals over the macros, whose obstruction covers M1 to M4.
set store_m5_width 0.408
set store_m5_spacing 0.672
set store_m5_pitch 2.16
set store_m5_offset 0.3
set store_m7_width 0.544
set store_m7_spacing 0.536
set store_m7_pitch 2.16
set store_m7_offset 0.5

# Bumps of both rails stand on one array, alternating in both directions.
set bump_pitch 50.0
set bump_size 16.0

# Placement
set place_density 0.55
set tap_distance 25
set place_repair_timing 1
set place_repair_tns 20
set place_repair_passes 40
set congestion_iterations 5

# Every setup repair keeps its buffers (place.tcl, cts.tcl, eco.tcl). Their buffer removal
# merged the repeaters of long nets: in run sig-7's placement one 385 um net was left
# between two buffers, and in sig-6 a partition pin hung at the end of a 320 um hop.
set setup_repair_keeps_buffers 1

# Nets longer than this get repeaters (um). A long net can meet the slew limit and still
# cost hundreds of ps of wire delay: in run sig-7's placement one BUFx24 drove 69 fF over
# 385 um, from u_merge.running_pair[1]_reg to the pair table's select logic at the west,
# with 447 ps of wire delay and setup at -130.6 ps.
set repair_max_wire_length 150

# Repair can drop a wire buffer over the middle of a partition, up to 112 um from the nearest row.
set detail_max_displacement 120

# Timing reports
set report_modes {func bist capture}
