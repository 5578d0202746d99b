# Clock tree stage

source flow/settings/route_$::env(LEVEL).tcl
source [file dirname [info script]]/clock_tools.tcl

# Read the clock pin to register latency of a partition view
proc view_clock_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> latency]} {
    puts "FAIL [file tail $lib_file]: no max_clock_tree_path on pin clk"
    exit 1
  }
  return $latency
}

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

  # Add each partition's own latency to its clock pin arrival
  if {[info exists partition_master]} {
    set latency [view_clock_latency $part_views/gpm_part_$corner.lib]
    set mean [mean_clock_arrival clk]
    puts $file [format "%-40s %12s %12s %12s %12s" partition_clock_pin arrival_ps latency_ps registers_ps offset_ps]
    foreach inst [get_cells -filter "ref_name == $partition_master"] {
      set pin [get_pins [get_full_name $inst]/clk]
      set arrival [get_property $pin arrival_max_rise]
      set registers [expr {$arrival + $latency}]
      puts $file [format "%-40s %12.1f %12.1f %12.1f %12.1f" [get_full_name $pin] $arrival $latency \
        $registers [expr {$registers - $mean}]]
    }
  }
  close $file
  report_clock_latency -digits 1 >> $report_dir/cts_clock_$corner.txt
  report_clock_skew -setup -digits 1 >> $report_dir/cts_clock_$corner.txt
  report_clock_skew -hold -digits 1 >> $report_dir/cts_clock_$corner.txt

  # Time setup and hold
  set file $report_dir/cts_timing_$corner.txt
  puts "cts $corner: [write_timing_report $file]"
  puts "cts $corner: [join [lrange [split [exec cat $report_dir/cts_clock_$corner.txt] \n] 0 1] {, }]"
  exit
}

# Load both repair corners
# The FF release of the RVT SIMPLE library groups a few XOR and half-adder arcs
# apart from the SS release, and linking both corners warns once for each arc.
suppress_message STA 1111
set corners $repair_corners
set design_input 4_place.odb
source [file dirname [info script]]/common.tcl
read_checked_sdc constraints/$level/flow.sdc
set block [ord::get_db_block]

# Refuse partition views without a clock tree
# The tree builder balances each partition clock pin by the view's clock tree path.
# A placed partition has no tree, and its view then gives the delay of one unbuffered
# net (about 3 ns), which no top tree can meet.
if {[info exists partition_master]} {
  set period [get_property [get_clocks clk] period]
  foreach corner $corners {
    set latency [view_clock_latency $part_views/gpm_part_$corner.lib]
    puts "cts: partition clock latency $latency ps at $corner"
    if {$latency > $period} {
      puts "FAIL $level tree: the $corner partition view gives $latency ps of clock latency, over the $period ps period"
      exit 1
    }
  }
}

# Take the macro clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well
# apart from the registers, so they join the tree after it is built.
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

# Clock the chain-end lockups ahead of the clock gates
# A lockup that ends a partition chain drives scan_out, so it is a port register,
# and it took the gated clock of its chain's last flop. On late gated trees that
# put it 50 ps after the mean (run sig-7, scan_lockup_6_end). Fed from the gate's
# own clock input it joins the free register tree. In shift mode the gate passes
# every edge, so the latch still opens on the falling edge after its flop
# launches, and its hold against that flop only grows.
set lockups_moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_*_end [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
  }
  if {$net eq [$clock_iterm getNet]} {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  incr lockups_moved
}
puts "cts: $lockups_moved chain-end lockups clocked ahead of their clock gates"

# Build the trees
repair_clock_inverters
set macro_clustering {}
if {[info exists cts_macro_cluster_diameter]} {
  set macro_clustering [list -macro_clustering_max_diameter $cts_macro_cluster_diameter]
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$macro_clustering
set ::clock_tree_built 1

# Hang far leaves on the nearest branch of their tree
# At the top the registers lie in the store region at the west and along the
# spine, and the tree builder fed two leaves at the west edge from a branch
# 330 um east of them, through two wire repeaters (160 ps later than the mean
# at FF, and hold misses that repair could not mend). A leaf whose branch buffer
# lies more than clock_rehang_distance away takes the nearest branch buffer of
# the same tree and level instead; repeaters left without a load are removed.
if {[info exists clock_rehang_distance]} {
  set rehang_limit [ord::microns_to_dbu $clock_rehang_distance]

  # The buffer that drives a leaf, through repeaters
  proc tree_parent {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match wire* [[$driver getInst] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      return ""
    }
    return [$driver getInst]
  }
  proc inst_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  # Leaves and their branch buffers, by tree
  set leaves {}
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      continue
    }
    set parent [tree_parent $inst]
    if {$parent eq "" || ![string match clkbuf_* [$parent getName]]} {
      continue
    }
    lappend leaves [list $inst $parent $tree]
    dict set branches $tree [$parent getName] $parent
  }
  # Loads of each branch buffer; a branch takes leaves only up to clock_rehang_max_loads,
  # since a trial without that bound gave one branch 27 loads and its leaves came 60 ps late.
  set branch_loads [dict create]
  dict for {tree named} $branches {
    dict for {name branch} $named {
      dict set branch_loads $name [expr {[llength [[[$branch findITerm Y] getNet] getITerms]] - 1}]
    }
  }
  set rehung 0
  foreach entry $leaves {
    lassign $entry inst parent tree
    set distance [inst_distance $inst $parent]
    if {$distance <= $rehang_limit} {
      continue
    }
    set nearest $parent
    set nearest_distance $distance
    dict for {name branch} [dict get $branches $tree] {
      set d [inst_distance $inst $branch]
      if {$d < $nearest_distance && [dict get $branch_loads $name] < $clock_rehang_max_loads} {
        set nearest $branch
        set nearest_distance $d
      }
    }
    if {$nearest eq $parent} {
      continue
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
    dict incr branch_loads [$nearest getName]
    dict incr branch_loads [$parent getName] -1
    puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$parent getName] \
      [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    incr rehung
  }

  # Remove repeaters that drive nothing now
  set removed 1
  set removed_count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match wire* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr removed_count
    }
  }
  puts "cts: $rehung leaves hung on a nearer branch, $removed_count repeaters removed"
}

# Split clock leaves that straddle the macros
# Some gated groups hold registers in both logic columns, and the tree builder
# drove such a leaf across the middle macros (190 ps of clock slew at TT). The
# registers beyond the widest gap get a buffer of their own beside them, fed
# from the leaf buffer's input so that the number of levels stays the same.
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set split_gap [ord::microns_to_dbu $clock_split_gap]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    set pin_box [$iterm getBBox]
    lappend sinks [list [$pin_box xCenter] [$pin_box yCenter] $iterm]
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }

  # Find the widest gap across the sinks, in x and, where the settings ask, in y
  set gap 0
  set cut 0
  set axis 0
  set axes [expr {[info exists clock_split_axes] ? $clock_split_axes : {x}}]
  foreach name $axes {
    set index [expr {$name eq "x" ? 0 : 1}]
    set sorted [lsort -integer -index $index $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$width > $gap} {
        set gap $width
        set cut $i
        set axis $index
      }
    }
  }
  if {$gap < $split_gap} {
    continue
  }
  set sinks [lsort -integer -index $axis $sinks]

  # Drive the far side from a new buffer
  set middle [expr {([lindex $sinks $cut $axis] + [lindex $sinks [expr {$cut - 1}] $axis]) / 2}]
  set driver_box [$inst getBBox]
  set driver_at [expr {$axis == 0 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set far [expr {$driver_at < $middle ? [lrange $sinks $cut end] : [lrange $sinks 0 [expr {$cut - 1}]]}]
  set x_sum 0
  set y_sum 0
  foreach sink $far {
    incr x_sum [lindex $sink 0]
    incr y_sum [lindex $sink 1]
  }
  set name clkbuf_split_$split_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block clknet_split_$split_count]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "cts: %s drives %d of the %d sinks of %s, beyond a gap of %.1f um" $name [llength $far] \
    [llength $sinks] [$net getName] [ord::dbu_to_microns $gap]]
  incr split_count
}

# Pull leaf buffers to their registers
# In the top's store region a leaf buffer could stand across a regfile column from
# all its registers (run sig-1: 25 um from them, the wire routed over the column on
# M3 to M6, and 83 ps of clock-pin slew at TT against 60). A leaf buffer farther
# than clock_leaf_pull_distance from the centroid of its sinks moves to it, and the
# legalizer then finds the nearest free site there.
if {[info exists clock_leaf_pull_distance]} {
  set pull_limit [ord::microns_to_dbu $clock_leaf_pull_distance]
  set pulled 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
      set box [$iterm getBBox]
      incr x_sum [$box xCenter]
      incr y_sum [$box yCenter]
    }
    set x [expr {$x_sum / [llength $sinks]}]
    set y [expr {$y_sum / [llength $sinks]}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs([$box xMin] + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
    if {$distance <= $pull_limit} {
      continue
    }
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    puts [format "cts: %s pulled %.1f um to the centroid of its %d sinks" [$inst getName] \
      [ord::dbu_to_microns $distance] [llength $sinks]]
    incr pulled
  }
  puts "cts: $pulled leaf buffers pulled to their sinks"
}

# Balance the gated branches against the mean register arrival
# The tree builder balances a clock gate's branch against the free registers
# only coarsely. At the top, the 505 registers behind the spine's broadcast gate
# came 70 ps before the free registers at SS, and scan paths from them broke hold
# by up to 130 ps at FF; some store banks' gates came 45 ps late. A gate whose
# registers lie more than clock_gate_balance ps early on average is fed through
# clock buffers (about clock_buffer_delay ps each at SS); one that lies as much late
# takes the net one level up its branch. Arrivals are the late ones at SS.
if {[info exists clock_gate_balance]} {
  read_checked_sdc constraints/$level/flow.sdc
  estimate_parasitics -placement
  set delay_master [[ord::get_db] findMaster $clock_root_buffer]
  for {set round 1} {$round <= 3} {incr round} {
    # Mean arrival of all registers, and of those behind each gate
    set register_pins [clk_register_pins]
    set mean [mean_arrival $register_pins]
    set gated [dict create]
    foreach pin $register_pins {
      set gate [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      if {$gate ne ""} {
        dict lappend gated [$gate getName] [get_property $pin arrival_max_rise]
      }
    }
    set changed 0
    dict for {name arrivals} $gated {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      if {$offset < -$clock_gate_balance} {
        # Feed the gate through a chain of buffers beside it
        set stages [expr {int(round(-$offset / $clock_buffer_delay))}]
        feed_through_buffers $clock_pin $stages $delay_master gate_delay
        puts [format "cts: %s registers %.1f ps early, fed through %d buffers" $name [expr {-$offset}] $stages]
        incr changed
      } elseif {$offset > $clock_gate_balance} {
        # Take the net one level up the branch
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
          continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        puts [format "cts: %s registers %.1f ps late, moved from %s to %s" $name $offset \
          [[$driver getInst] getName] [$upper getName]]
        incr changed
      }
    }
    puts [format "cts: gate balance round %d, mean %.1f ps, %d gates changed" $round $mean $changed]
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Hang each macro clock pin on the branch of the registers that drive it
# Those registers mostly sit behind a clock gate, and at FF that branch arrives
# up to 80 ps before the nearest free register leaf, while the macro inputs
# need 50 ps of hold. The net that feeds the gate clocks the macro one gate
# and a few buffers ahead of its registers, which meets hold and costs only
# setup slack that the short paths into the macro have spare. Registers
# without a gate give their own leaf net instead.
set macro_buffer_count 0
foreach iterm $macro_clock_iterms {
  set inst_name [[$iterm getInst] getName]
  set inputs [get_pins $inst_name/* -filter "direction == input"]
  set votes [dict create]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set driver [sta::sta_to_db_inst $cell]
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      continue
    }
    set gate [clock_gate_of $driver]
    if {$gate ne ""} {
      dict incr votes [[[$gate findITerm CLK] getNet] getName]
    } else {
      dict incr votes [[[$driver findITerm CLK] getNet] getName]
    }
  }
  set chosen ""
  dict for {net_name count} $votes {
    if {$chosen eq "" || $count > [dict get $votes $chosen]} {
      set chosen $net_name
    }
  }
  if {$chosen eq ""} {
    puts "FAIL $level tree: no register drives $inst_name"
    exit 1
  }

  # Drive the pin from a buffer beside it
  # Hung straight on the net, the macro clock pins saw up to 150 ps of slew at SS.
  set pin_box [$iterm getBBox]
  set name clkbuf_macro_$macro_buffer_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$macro_buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $chosen]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr macro_buffer_count
  puts "cts: $inst_name/[[$iterm getMTerm] getName] by $name from $chosen for [dict get $votes $chosen] of its registers"
}
global_connect

# Buffer long clock wires
# The placement estimate misjudges the wire delay of a long clock net, so a tree
# balanced on it can come apart on the routes (clock_max_wire_length in the settings).
if {[info exists clock_max_wire_length]} {
  read_checked_sdc constraints/$level/flow.sdc
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_max_wire_length
}

# Balance the free register tree against the mean register arrival
# The tree builder feeds the tree of the free registers through a chain of delay
# buffers. In the partition of run sig-6 that tree came 38 ps after the mean at SS
# on average, and its port registers up to 59 ps, over the port skew bound. While a
# tree's registers lie more than clock_root_balance ps late on average, its root
# buffer takes its input one delay buffer higher up the chain.
if {[info exists clock_root_balance]} {
  read_checked_sdc constraints/$level/flow.sdc
  detailed_placement -max_displacement $detail_max_displacement
  estimate_parasitics -placement
  for {set round 1} {$round <= 4} {incr round} {
    set register_pins [clk_register_pins]
    set mean [mean_arrival $register_pins]

    # Group the registers without a clock gate by the root buffer of their tree
    set trees [dict create]
    foreach pin $register_pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set root ""
      set net [[$inst findITerm CLK] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
          break
        }
        set root [$driver getInst]
        set net [[$root findITerm A] getNet]
      }
      if {$root ne "" && $driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
        dict lappend trees [$root getName] [get_property $pin arrival_max_rise]
      }
    }

    # Move each late root one delay buffer up
    set changed 0
    dict for {name arrivals} $trees {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      if {$offset <= $clock_root_balance} {
        continue
      }
      set input [[$block findInst $name] findITerm A]
      set delay_buffer [[[$input getNet] getFirstOutput] getInst]
      set upper [[$delay_buffer findITerm A] getNet]
      set lower [$input getNet]
      $input disconnect
      $input connect $upper
      puts [format "cts: %s with %d registers %.1f ps late, moved above %s" $name [llength $arrivals] \
        $offset [$delay_buffer getName]]
      incr changed

      # Remove the delay buffer if it drives nothing now
      if {[llength [$lower getITerms]] == 1 && [llength [$lower getBTerms]] == 0} {
        puts "cts: [$delay_buffer getName] drives nothing now, removed"
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $lower
      }
    }
    puts [format "cts: root balance round %d, mean %.1f ps, %d roots moved" $round $mean $changed]
    if {$changed == 0} {
      break
    }
    detailed_placement -max_displacement $detail_max_displacement
    estimate_parasitics -placement
  }
}

# Pull port registers toward the mean arrival
# Registers at the ports must be clocked near the mean register arrival, since the
# port budgets count from it. At the top, the tree's west leaves, which clock the
# writer's input registers beside the mc_* pins, came some 135 ps after the mean at
# SS (the register tree roots at the middle of the die). A leaf that clocks a port
# register too late is hung on an earlier net of its own branch, one level at a time,
# until its latest port register lies within port_skew_target of the mean. Arrivals
# are the late ones of the slow corner, as the repair sessions time them.
# A leaf whose port registers all come more than port_skew_early before the mean is
# fed through clock buffers instead (run sig-1: u_merge.res_data[34]_reg 56 ps early
# at SS after routing, on a leaf that the late pull had taken one level up), as long
# as none of its port registers then comes later than port_skew_target.
# The tree is legalized before each measurement: in run sig-6 the partition's port
# registers read 31 ps after the mean on the unlegalized tree and 59 ps once the
# stage had legalized it, since the tree builder leaves buffers over macros and rows.
if {[info exists port_skew_ports]} {
  read_checked_sdc constraints/$level/flow.sdc
  detailed_placement -max_displacement $detail_max_displacement
  estimate_parasitics -placement

  set register_pins [clk_register_pins]
  set port_pins [port_register_pins $port_skew_ports $register_pins]
  puts "cts: [llength $port_pins] port registers on clk"
  set delay_master [[ord::get_db] findMaster $clock_root_buffer]

  for {set round 1} {$round <= 5} {incr round} {
    set mean [mean_arrival $register_pins]

    # The earliest and latest port register of each leaf buffer's net
    set late [dict create]
    set leaf_range [dict create]
    set worst 0.0
    foreach pin $port_pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      set leaf [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
      set driver [[$leaf getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
      }
      set name [[$driver getInst] getName]
      if {[dict exists $leaf_range $name]} {
        lassign [dict get $leaf_range $name] earliest latest
        dict set leaf_range $name [list [expr {min($earliest, $offset)}] [expr {max($latest, $offset)}]]
      } else {
        dict set leaf_range $name [list $offset $offset]
      }
      if {$offset <= $port_skew_target} {
        continue
      }
      if {![dict exists $late $name] || [dict get $late $name] < $offset} {
        dict set late $name $offset
      }
    }
    set early [dict create]
    if {[info exists port_skew_early]} {
      dict for {name range} $leaf_range {
        lassign $range earliest latest
        set stages [expr {int(floor(($port_skew_target - $latest) / $clock_buffer_delay))}]
        set wanted [expr {int(ceil((-$port_skew_early - $earliest) / $clock_buffer_delay))}]
        if {$earliest < -$port_skew_early && $stages >= 1} {
          dict set early $name [list $earliest [expr {min($stages, max($wanted, 1))}]]
        }
      }
    }
    puts [format "cts: port skew round %d, mean %.1f ps, worst port register %.1f ps from it, %d late and %d early leaves" \
      $round $mean $worst [dict size $late] [dict size $early]]
    # The fifth round only measures the fourth's changes
    if {$round == 5 || ([dict size $late] == 0 && [dict size $early] == 0)} {
      break
    }

    # Hang each late leaf one or more levels higher
    dict for {name offset} $late {
      set buffer [$block findInst $name]
      set input [$buffer findITerm A]
      set net [$input getNet]
      set gain 0.0
      set target $net
      # Walk up through clock buffers while the leaf is still late
      while {$offset - $gain > $port_skew_target} {
        set parent_driver [$target getFirstOutput]
        if {$parent_driver eq "NULL"} {
          break
        }
        set parent [$parent_driver getInst]
        if {![string match clkbuf* [$parent getName]]} {
          break
        }
        set parent_input [[$parent findITerm A] getNet]
        if {$parent_input eq "NULL" || [$parent_input getFirstOutput] eq "NULL"} {
          break
        }
        set step [expr {[get_property [get_pins [$parent getName]/Y] arrival_max_rise] \
          - [get_property [get_pins [[[$parent_input getFirstOutput] getInst] getName]/[[[$parent_input getFirstOutput] getMTerm] getName]] arrival_max_rise]}]
        # Stop before the leaf would come more than port_skew_window before the mean
        if {$offset - $gain - $step < -$port_skew_window} {
          break
        }
        set gain [expr {$gain + $step}]
        set target $parent_input
      }
      if {$target ne $net} {
        $input disconnect
        $input connect $target
        puts [format "cts: %s from %s to %s, %.1f ps late, about %.1f ps earlier" $name [$net getName] [$target getName] $offset $gain]
      }
    }

    # Feed each early leaf through buffers
    dict for {name entry} $early {
      lassign $entry offset stages
      feed_through_buffers [[$block findInst $name] findITerm A] $stages $delay_master port_delay
      puts [format "cts: %s %.1f ps early, fed through %d buffers" $name [expr {-$offset}] $stages]
    }
    detailed_placement -max_displacement $detail_max_displacement
    estimate_parasitics -placement
  }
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
# Where the settings ask, the setup repair keeps every buffer: at the top in run sig-6 it
# removed 482, and a partition pin then hung at the end of a 320 um hop from the spine
# (u_part3/bc_data[313], 196 ps of slew against its 150 ps limit and -110 ps of setup).
repair_timing -setup -skip_last_gasp {*}$keep_buffers -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
# At the top the hold repair stopped after 24 buffers on an endpoint it could not
# mend, with 1,400 endpoints still failing; called again, it went on with the rest.
if {[info exists cts_hold_rounds]} {
  for {set round 2} {$round <= $cts_hold_rounds && [worst_slack -min] < 0} {incr round} {
    repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  }
}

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
