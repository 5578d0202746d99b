# Partition flow settings

# Floorplan
set core_utilization 0.52
set core_margin 1.08
set macro_master fakeram7_64x256
set macro_index_pattern {u_ram([0-9]+)}
set line_macros {0 1 2 3}
set prefix_macros {4 5 6 7}
set macro_halo 2.16
# The macros' signal pins lie on M4; the floorplan stands each macro so that they fall on M4 tracks.
set macro_pin_layer M4
set min_row_length 14.0
set min_logic_column 20.0

# The two macro rows take 93.6 um and a 10 um strip below them holds the pins' registers.
# At this height the top comes out close to 2:1.
set core_height 105.84

# The die width steps by 0.432 um, a multiple of the site and of the M3 and M5 pitches,
# so that both copies in a row of the top stand on that step with their pins on the top's tracks.
set die_step 0.432

# Pins
set pin_edge south
set pin_layers {M5 M3}
set pin_length 0.192
set pins_line_column {bc_valid bc_kind bc_slot bc_line* bc_seg bc_last bc_mask* seq_*}
set pins_middle {clk rst_n part_id* test_mode scan_en scan_in* scan_out*}
set pins_prefix_column {best_* bist_*}

# bc_data runs sample by sample, samples below the split over the line column and the rest over the prefix column.
set bc_data_split 8

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustment 0.25

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072

# At 3.6 um every rail of the two logic columns ends within about 1.1 um of a strap pair.
# At 5.4 um they ran up to 4.2 um past their last strap towards the macros.
# The offset keeps the VSS strap off the seam between u_ram2 and u_ram4, where pdngen finds no room for its vias to u_ram2.
set m5_strap_pitch 3.6
set m5_strap_offset 0.204

set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# Keep the grid's macro halo half a row inside the placement halo.
# The rail under each lower macro lies on the placement halo's edge, and pdngen sets no vias on it when the two halos are equal.
set grid_macro_halo [expr {$macro_halo - 0.135}]

# Placement
set place_density 0.62
set tap_distance 25
set place_repair_timing 1
set place_repair_tns 20
set place_repair_passes 40
set congestion_iterations 5

# Repair can drop a buffer over the middle of a macro, farther than the default 27 um from a row.
set detail_max_displacement 60

# Timing reports
set report_modes {func bist capture}
