# Clock tree stage

# A report session measures the tree and times the design at one corner.
if {[info exists ::env(REPORT_CORNER)]} {
  set corners [list $::env(REPORT_CORNER)]
  set design_input 5_cts.odb
  source [file dirname [info script]]/common.tcl
  set corner $corners
  set ::clock_tree_built 1
  read_checked_sdc constraints/$level/flow.sdc
  estimate_parasitics -placement

  # Collect register clock pins
  set register_pins [all_registers -clock_pins]
  set slew_worst 0.0
  set slew_pin ""
  foreach pin $register_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }

  # Compare macro clock pins with the registers
  set file [open $report_dir/cts_clock_$corner.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $file [format "clock %s mean register arrival %.1f ps" $name [mean_clock_arrival $name]]
  }
  puts $file [format "worst register clock pin slew %.1f ps at %s" $slew_worst $slew_pin]
  puts $file [format "%-40s %12s %10s" macro_clock_pin arrival_ps slew_ps]
  foreach {master pin_names} $macro_clock_pins {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin_name $pin_names {
        set pin [get_pins [get_full_name $inst]/$pin_name]
        puts $file [format "%-40s %12.1f %10.1f" [get_full_name $pin] \
          [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
      }
    }
  }
  close $file
  report_clock_latency -digits 1 >> $report_dir/cts_clock_$corner.txt
  report_clock_skew -setup -digits 1 >> $report_dir/cts_clock_$corner.txt
  report_clock_skew -hold -digits 1 >> $report_dir/cts_clock_$corner.txt

  # Time setup and hold
  set file $report_dir/cts_timing_$corner.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -fields {fanout slew cap} -digits 1 >> $file
  report_checks -path_delay min -fields {fanout slew cap} -digits 1 >> $file
  puts "cts $corner: [join [split [exec head -4 $file] \n] {, }]"
  puts "cts $corner: [lindex [split [exec cat $report_dir/cts_clock_$corner.txt] \n] 0]"
  puts "cts $corner: [lindex [split [exec cat $report_dir/cts_clock_$corner.txt] \n] end-0]"
  exit
}

# Load both repair corners
# The FF release of the RVT SIMPLE library groups a few XOR and half-adder arcs
# apart from the SS release, and linking both corners warns once for each arc.
suppress_message STA 1111
source flow/settings/$::env(LEVEL).tcl
set corners $repair_corners
set design_input 4_place.odb
source [file dirname [info script]]/common.tcl
read_checked_sdc constraints/$level/flow.sdc
set block [ord::get_db_block]

# Take the macro clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers, so they join the register tree after it is built.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin_name [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin_name]
    lappend macro_clock_iterms $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_iterms] macro clock pins held off the tree"

# Build the trees
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets
set ::clock_tree_built 1

# Find the clock port behind a tree buffer, through buffers alone
proc tree_port {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
}

# Check that a net clocks some register
# The clock gates count as sequential masters too, so they are told apart by name.
proc clocks_register {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the register leaves of the port trees
# Leaves of the tree that the builder made for clock gates are left out.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [tree_port $inst] eq ""} {
    continue
  }
  if {[clocks_register [[$inst findITerm Y] getNet]]} {
    lappend leaves $inst
  }
}

# Hang each macro clock pin on the nearest register leaf
foreach iterm $macro_clock_iterms {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    puts "FAIL $level tree: no register leaf for [[$iterm getInst] getName]"
    exit 1
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_net getName] [ord::dbu_to_microns $nearest_distance]]
}

# Count the tree
set clock_buffer_count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffer_count
  }
}
puts "cts: $clock_buffer_count clock buffers and dummy loads"

# Budget the ports from the built tree
read_checked_sdc constraints/$level/flow.sdc
estimate_parasitics -placement
check_constrained "$level tree"

# Legalize the tree
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -skip_last_gasp -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent

# Legalize the repairs
detailed_placement -max_displacement $detail_max_displacement
if {[catch {check_placement -verbose} message]} {
  puts "FAIL $level tree placement: $message"
  exit 1
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/5_cts.odb

# Measure each corner
foreach corner $cts_report_corners {
  set ::env(REPORT_CORNER) $corner
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}
