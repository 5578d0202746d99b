# Post-route repair stage

source flow/settings/route_$::env(LEVEL).tcl
source flow/settings/final_$::env(LEVEL).tcl
source [file dirname [info script]]/clock_tools.tcl
source [file dirname [info script]]/eco_clock.tcl
source [file dirname [info script]]/eco_cells.tcl

# An extraction session writes the parasitics of the routed wires.
# Extraction drops the router's patches from the database, so the repair runs in
# a session of its own that never extracts.
if {[info exists ::env(ECO_EXTRACT)]} {
  set design_input $::env(ECO_EXTRACT)
  source [file dirname [info script]]/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_1_eco.spef
  file delete -force $level.totCap
  exit
}

# A reference session writes the constraints as a session of the slow corner alone
# reads them, with the port reference pins that it chooses.
if {[info exists ::env(ECO_REFERENCE)]} {
  set corners [lindex $repair_corners 0]
  set design_input $::env(ECO_REFERENCE)
  source [file dirname [info script]]/common.tcl
  read_spef $build_dir/6_1_eco.spef
  set ::clock_tree_built 1
  read_checked_sdc constraints/$level/flow.sdc
  write_sdc -no_timestamp $build_dir/6_1_eco_reference.sdc
  exit
}

# Run this script in a session of its own, with one variable set
proc run_session {variable value} {
  set ::env($variable) $value
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  unset ::env($variable)
}

# A post-route session reads the rerouted database, which the repair session has
# extracted, and mends it by flavor swaps alone (see the end of this script).
if {[info exists ::env(ECO_POST_ROUTE)]} {
  set design_input 6_eco.odb
} else {
  run_session ECO_EXTRACT 6_route.odb
  set design_input 6_route.odb
}

# Load the repair corners, and TT where the settings ask for it, so that the splits
# and swaps see every corner's slew and capacitance limits
set corners [expr {[info exists eco_corners] ? $eco_corners : $repair_corners}]
suppress_message STA 1111
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/layers.tcl

# Take the slow corner's port reference pins in the post-route session
# With both corners loaded the register nearest the mean clock arrival is another
# one: on sig-3's final layout the port budgets then started from
# u_store.u_bank11.ren_q_reg, and setup read -56.4 ps where sign-off, one corner
# at a time, read -16.6 ps from u_writer.expect_first_reg.
if {[info exists ::env(ECO_POST_ROUTE)]} {
  set record [open $build_dir/6_1_eco_reference.sdc]
  set text [read $record]
  close $record
  set ::port_reference_pins [dict create]
  foreach {match clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set ::port_reference_pins $clock $pin
  }
  if {[dict size $::port_reference_pins] == 0} {
    puts "FAIL $level eco: no port reference pin in 6_1_eco_reference.sdc"
    exit 1
  }
  puts "eco: port reference pins $::port_reference_pins"

  # Guard the partition clock pins in this session alone
  if {[info exists eco_partition_setup_guard]} {
    set ::partition_setup_guard $eco_partition_setup_guard
  }
}
read_checked_sdc constraints/$level/flow.sdc

# Read the parasitics
# The platform has one set of extraction rules, which every corner reads.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
set buffer_repair [expr {![info exists ::env(ECO_POST_ROUTE)] && [info exists eco_buffer_repair] && $eco_buffer_repair}]
if {!$buffer_repair} {
  file delete $build_dir/6_1_eco.spef
}
puts "eco: timing of the routed wires in $design_input"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Swap flavors on the rerouted wires
# The final stage's extraction is the first to see the new nets' wires, so setup and
# hold are read once more here and mended by flavor swaps, which keep every wire. The
# constraints are read afresh with the slow corner's reference pins, because in run
# sig-3 the repair session's own post-route swaps read +1.2 ps where the final
# reports read -16.6 ps.
if {[info exists ::env(ECO_POST_ROUTE)]} {
  swap_late_cells $eco_swap_passes $eco_setup_margin
  swap_slow_edges $eco_swap_passes

  # Swap clock buffers for port skew and setup, then restore the hold margin
  # The clock swaps may leave hold down to eco_skew_hold_margin, since the slower data
  # cells after them mend the hold paths that they shorten. In a probe on sig-8's
  # partition the one swap that met port skew left hold at 3.7 ps.
  if {[info exists eco_port_skew_target]} {
    balance_port_leaves $eco_swap_passes $eco_speed_levels $eco_setup_margin $eco_skew_hold_margin \
      $eco_port_skew_target $eco_port_skew_ports
  }
  if {[info exists eco_leaf_levels]} {
    skew_late_paths $eco_swap_passes $eco_leaf_levels $eco_setup_margin $eco_skew_hold_margin \
      $eco_port_skew_limit $eco_port_skew_ports
  }
  slow_early_cells $eco_swap_passes $eco_setup_margin $eco_post_route_hold_margin
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  write_db $build_dir/6_eco.odb
  exit
}

swap_late_cells $eco_swap_passes $eco_setup_margin
swap_slow_edges $eco_swap_passes
slow_early_cells $eco_swap_passes $eco_setup_margin $eco_hold_margin

# Report the repaired timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair setup and hold by new and resized cells, and route again
# The hold repair on the global routes stops where their setup estimate, some 100 ps
# pessimistic at the top, leaves no room (run flow-top-3: 22 endpoints at -41 ps, and
# -33 ps extracted into the store regfiles); here the routed wires judge both.
# The detailed router, given only the changed nets, stopped after 45 minutes on a pin
# without access point on a net that the repair had not touched (DRT-1231, trial
# eco-top-1), so every signal wire is routed again from the updated guides, with the
# access points found anew. This also takes the nets that the route stage left above
# the top signal layer (29 on M8 in run flow-top-3).
if {$buffer_repair} {
  set block [ord::get_db_block]
  puts "eco: [llength [nets_above $max_routing_layer]] nets with wires above $max_routing_layer"
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route -start_incremental

  # Take the new nets' parasitics from the global routes
  # Without this the resizer built its trees from routes that reached only the driver
  # and stopped (RSZ-0074: run sig-2 on net8280 of the top, also on new global routes,
  # and sig-5's partition on net4232, a net of two pins). With the estimate made once
  # from the global routes it ran through on that partition. The extracted parasitics
  # are read again over the estimate, so only changed nets are estimated.
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_1_eco.spef
  }
  file delete $build_dir/6_1_eco.spef

  # Clock late the gates whose enable misses setup
  # In runs sig-1 and flow-top-4 setup repair stopped at -20 ps on the enable of
  # u_sequencer.u_job_gate.u_icg: a twelve-bit compare of mc_size and mc_tag, from
  # the ports, in six gates of SLVT. The gate's clock pin lies some 90 ps ahead of the
  # mean register arrival, the depth of the tree below it. A gate whose enable has less
  # than eco_setup_margin of setup slack is fed through clock buffers of about
  # clock_buffer_delay ps, as many as leave the most slack to the worse of its enable and
  # the paths that its registers launch, while its enable keeps hold slack. Its
  # registers' own hold is repaired below.
  if {[info exists eco_gate_skew_max_stages]} {
    delay_late_gates $eco_gate_skew_max_stages $eco_setup_margin $clock_buffer_delay \
      [[ord::get_db] findMaster $clock_root_buffer]
    puts [format "eco: after the gate clocks, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }

  # No slew repair by buffers here. New nets have no extracted wires, so the repair's
  # buffers on long nets were timed as if without wire: in run flow-top-4 it inserted 85,
  # among them a BUFx2 on a 29.5 fF net of u_merge (147 ps of slew), and after the reroute
  # setup read -63.2 ps where the repair had left -19.9 ps. Slow edges are met by the
  # flavor swap above.
  # Setup next: the flavor swaps leave paths whose cells need a larger size
  # Where the settings ask, the repair keeps every buffer and repairs to a margin. On run
  # sig-6's top it removed 11 buffers, and a partition pin pair (bc_data[221] of u_part1
  # and u_part3) then hung on one BUFx3 with 351 ps of slew against its 150 ps limit;
  # the removal merges two nets, which is also where the second round stopped on GRT-0013.
  # Setup went from -5.0 ps after the repair to -14.6 ps on the rerouted wires.
  set setup_margin [expr {[info exists eco_setup_repair_margin] ? $eco_setup_repair_margin : 0}]
  if {[info exists eco_setup_repair] && $eco_setup_repair && [worst_slack -max] < $setup_margin} {
    repair_timing -setup -skip_last_gasp {*}$keep_buffers -setup_margin $setup_margin \
      -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin \
      -max_buffer_percent $eco_hold_buffer_percent
  }
  puts [format "eco: after repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

  # Hold buffers lengthen the setup paths that share their nets. In run sig-1 setup
  # went from -20.5 ps after its repair to -41.7 ps in the end, from u_bist.bist_active_reg
  # through four hold buffers into the regfile addresses. Setup is repaired again, and
  # hold after it, for up to eco_repair_rounds rounds; after the first round the setup
  # repair keeps every buffer, so that the two repairs do not undo each other.
  if {[info exists eco_repair_rounds]} {
    for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
      if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= 0} {
        break
      }
      set keep [expr {$round > 1 ? "-skip_buffer_removal" : $keep_buffers}]
      if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -skip_last_gasp {*}$keep -setup_margin $setup_margin \
          -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
      }
      if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin \
          -max_buffer_percent $eco_hold_buffer_percent
      }
      puts [format "eco: repair round %d, setup %.1f ps, hold %.1f ps" $round [worst_slack -max] [worst_slack -min]]
    }
  }

  # Gate enables that the hold buffers made late are clocked later too (run flow-top-5:
  # the enable of u_writer.u_beat_gate.u_icg through five hold buffers on mc_size[3]),
  # and the hold of their registers is repaired again.
  if {[info exists eco_gate_skew_max_stages]} {
    delay_late_gates $eco_gate_skew_max_stages $eco_setup_margin $clock_buffer_delay \
      [[ord::get_db] findMaster $clock_root_buffer]
    if {[worst_slack -min] < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin \
        -max_buffer_percent $eco_hold_buffer_percent
    }
    puts [format "eco: after the second gate clocks, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }

  # Split the nets over the slew or capacitance limit
  # The flavor swaps leave a few long nets over the limits (run sig-3: place5910/A at
  # 342.3 ps against 320, at the end of a 180 um hop between two repeaters).
  if {[info exists eco_split_cell]} {
    split_long_nets $eco_split_cell
    puts [format "eco: after the splits, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }

  # A trial may stop here, before the legalizer and the router
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair"} {
    report_checks -path_delay max -fields {fanout slew cap} -digits 1
    puts "eco: stopped after the repair, as ECO_STOP asks"
    exit
  }

  # Only new and resized cells are legalized: the others are locked meanwhile
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    puts "FAIL $level eco placement: $message"
    exit 1
  }
  puts "eco: $changed cells new or resized"
  # A small overflow of the incremental routes is left to the detailed router, whose
  # violations fail the stage (run sig-2: a total overflow of 8, on M2 and M3).
  global_route -end_incremental -allow_congestion -verbose

  # Route every signal wire again
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  pin_access
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

  # The router's violations fail the stage, as at the route stage; sign-off judges the layers
  set total [count_router_violations $report_dir/eco_drc.rpt $report_dir/eco_violations.txt]
  puts "eco: $total router violations"
  check_antennas -report_file $report_dir/eco_antennas.txt
  puts "eco: [llength [nets_above $max_routing_layer]] nets with wires above $max_routing_layer after routing"
  if {![design_is_routed -verbose]} {
    puts "FAIL $level eco: some nets are not routed"
    exit 1
  }
  if {$total > 0} {
    puts "FAIL $level eco: $total router violations, see eco_drc.rpt"
    exit 1
  }
}

# Route named nets again
# Sign-off's routing check found one corner-spacing marker on M4 between two nets of the
# partition that the detailed router had not reported (runs so-part-7 and sig-1). The nets
# listed in eco_reroute_nets lose their wires and are routed again from their guides,
# with every other wire kept as the router's starting point. In trial drc-part-1 the
# router's first pass over the whole die then found 196 violations of its own, which it
# mended in 20 minutes; sign-off's routing check then found no marker.
if {[info exists eco_reroute_nets]} {
  set block [ord::get_db_block]
  foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "FAIL $level eco: no routed net $name to route again"
      exit 1
    }
    if {[llength [$net getGuides]] == 0} {
      puts "FAIL $level eco: net $name has no route guides"
      exit 1
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $eco_reroute_nets] named nets to route again: $eco_reroute_nets"
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set total [count_router_violations $report_dir/eco_drc.rpt $report_dir/eco_violations.txt]
  puts "eco: $total router violations"
  if {![design_is_routed -verbose]} {
    puts "FAIL $level eco: some nets are not routed"
    exit 1
  }
  if {$total > 0} {
    puts "FAIL $level eco: $total router violations, see eco_drc.rpt"
    exit 1
  }
}

write_db $build_dir/6_eco.odb

# Mend the rerouted wires in a session of its own
if {[info exists eco_post_route_swaps] && $eco_post_route_swaps} {
  run_session ECO_EXTRACT 6_eco.odb
  run_session ECO_REFERENCE 6_eco.odb
  run_session ECO_POST_ROUTE 1
}
