# Routing stage

# Load both repair corners
source flow/settings/route_$::env(LEVEL).tcl
set corners $repair_corners
suppress_message STA 1111
set design_input 5_cts.odb
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/layers.tcl
read_checked_sdc constraints/$level/flow.sdc

# Set layers and adjustments
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}


# Keep the congestion table of a global route and fail on overflow
proc check_overflow {route_log table_file} {
  global level build_dir
  set table [string range $route_log [string first "Final congestion report" $route_log] end]
  set table [string range $table 0 [string first "\n\n" $table]]
  set file [open $table_file w]
  puts $file $table
  close $file
  puts $table
  if {![regexp -line {^Total\s+.*\s(\d+)\s*$} $table -> overflow]} {
    puts "FAIL $level global route: no congestion total in the router log"
    exit 1
  }
  puts "route: global route overflow $overflow"
  if {$overflow > 0} {
    write_db $build_dir/5_1_grt_failed.odb
    puts "FAIL $level global route: total overflow $overflow, see [file tail $table_file]"
    exit 1
  }
}

# Find pin access points
# Pin access runs before the ceiling layer below is opened to the global router, in
# case the detailed router keeps the layers of its first run here: run flow-top-3,
# with pin access after the ceiling, routed 29 nets on M8 though none had guides
# there. The stage prints the count of such nets either way.
pin_access

# Close the ceiling layer to the global router
if {[info exists global_route_ceiling_layer]} {
  set_routing_layers -signal $min_routing_layer-$global_route_ceiling_layer \
    -clock $min_clock_layer-$global_route_ceiling_layer
  set_global_routing_layer_adjustment $global_route_ceiling_layer 1.0
}

# Route globally
# Congestion is allowed here so that an overflow is reported and kept for
# inspection rather than ending the run without a map.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/route_congestion.rpt
check_overflow [utl::teeStringEnd] $report_dir/route_congestion.txt

# Draw the congestion map
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Routing Congestion} true] $report_dir/route_congestion.png

# Time the global routes
estimate_parasitics -global_routing
set file $report_dir/route_grt_timing.txt
puts "route: global route [write_timing_report $file]"

# Repair slew, setup, then hold on the global routes
# Wire parasitics cost some 25 ps of hold at FF against the placement estimate.
# Slew is repaired here as well, because the scan enable tree and a few wide
# nets passed the 320 ps limit on the extracted wires after placement's repair.
# The global routes read slews some 15% below the extracted wires (2 nets over
# here became 100 pins at up to 364 ps after detailed routing), so the repair
# keeps a margin below the limit.
# At the top the global routes read setup some 100 ps worse than the extracted
# layout (trial flow-top-1: -151.2 against -43.6 ps at SS), while the tree stage's
# estimate came within 9 ps of it; there route_repair_setup is 0, and setup is
# repaired at the tree stage and after routing. Hold read -86.6 ps on the global
# routes of run flow-top-2 and -75.7 ps extracted, so it is repaired here.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin {*}$wire_limit
if {![info exists route_repair_setup] || $route_repair_setup} {
  repair_timing -setup -skip_last_gasp -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
}
if {![info exists route_repair_hold] || $route_repair_hold} {
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  # The top's hold repair can stop on one endpoint with many still failing (cts.tcl).
  if {[info exists cts_hold_rounds]} {
    for {set round 2} {$round <= $cts_hold_rounds && [worst_slack -min] < 0} {incr round} {
      repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
    }
  }
}
detailed_placement -max_displacement $detail_max_displacement
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $report_dir/route_congestion_repair.rpt
check_overflow [utl::teeStringEnd] $report_dir/route_congestion_repair.txt
estimate_parasitics -global_routing

# Repair slew again on the new routes
# The incremental route gives the nets of the hold buffers new routes, which no
# repair has seen. On run sig-9's top eleven nets read at most 177 ps before it
# and up to 488 ps after it, against the 320 ps limit, and the detailed routes
# kept them over. Where the settings ask, the repair runs again for up to
# route_slew_rounds rounds, while any pin is over its limit on the global routes.
if {[info exists route_slew_rounds]} {
  for {set round 1} {$round <= $route_slew_rounds} {incr round} {
    set slew_misses [sta::max_slew_violation_count]
    set capacitance_misses [sta::max_capacitance_violation_count]
    puts "route: round $round, $slew_misses slew and $capacitance_misses capacitance misses on the global routes"
    if {$slew_misses == 0 && $capacitance_misses == 0} {
      break
    }
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin {*}$wire_limit
    detailed_placement -max_displacement $detail_max_displacement
    utl::teeStringBegin
    global_route -end_incremental -verbose -congestion_report_file $report_dir/route_congestion_slew.rpt
    check_overflow [utl::teeStringEnd] $report_dir/route_congestion_slew.txt
    estimate_parasitics -global_routing
  }
  puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the global routes"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair antennas
check_antennas -report_file $report_dir/route_grt_antennas.txt
repair_antennas -iterations $route_antenna_iterations
if {[catch {check_placement -verbose} message]} {
  puts "FAIL $level antenna placement: $message"
  exit 1
}
write_db $build_dir/5_1_grt.odb

# ROUTE_STOP=grt ends the run here, for trials of the global route.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "grt"} {
  exit
}

# Route in detail
# The detailed router follows the guides, and a trial of the top routed 29 nets on
# M8, the ceiling layer of the global router. Its layer options are deprecated in
# this build (DRT-0509), so the nets with guides on the ceiling are counted here,
# and sign-off judges the layers.
if {[info exists global_route_ceiling_layer]} {
  set ceiling_level [[[ord::get_db_tech] findLayer $global_route_ceiling_layer] getRoutingLevel]
  set on_ceiling 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $ceiling_level} {
        incr on_ceiling
        break
      }
    }
  }
  puts "route: $on_ceiling nets with guides on $global_route_ceiling_layer"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1
write_db $build_dir/6_route.odb
puts "route: [llength [nets_above $max_routing_layer]] nets with wires above $max_routing_layer"

# Count router violations by type
set total [count_router_violations $report_dir/route_drc.rpt $report_dir/route_violations.txt]
puts "route: $total router violations"

# Check antennas and opens
check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed -verbose]} {
  puts "FAIL $level route: some nets are not routed"
  exit 1
}
if {$total > 0} {
  puts "FAIL $level route: $total router violations, see route_violations.txt"
  exit 1
}
