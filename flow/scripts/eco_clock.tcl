# Clock procedures of the post-route repair

# Clock late the gates whose enable misses setup
# A gate whose enable has less than setup_margin of setup slack is fed through clock
# buffers of about buffer_delay ps, as many as leave the most slack to the worse of its
# enable and the paths that its registers launch, while its enable keeps hold slack.
# Slack is in ps, the constraints' unit.
proc delay_late_gates {max_stages setup_margin buffer_delay master} {
  # Collect the gate enables first: each later search frees the path ends of the one before.
  set enables {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      lappend enables [get_full_name $pin]
    }
  }

  # Decide for each gate, and change the netlist after
  set chosen {}
  foreach enable $enables {
    set pin [get_pins $enable]
    set iterm [sta::sta_to_db_pin $pin]
    set gate [$iterm getInst]
    set enable_slack 1e9
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set enable_slack [sta::time_sta_ui [$path_end slack]]
    }
    # The registers' clock pins, found by their clock nets: the database's instance
    # names escape the bus brackets, which the timer's name lookup does not take
    # (137 STA-0349 warnings in run flow-top-5)
    set registers [gated_registers $gate]
    set clock_nets [dict create]
    foreach inst $registers {
      dict set clock_nets [[[$inst findITerm CLK] getNet] getName] 1
    }
    set clock_pins {}
    foreach net_name [dict keys $clock_nets] {
      foreach clock_pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        if {[get_property $clock_pin lib_pin_name] eq "CLK"
            && ![string match ICG* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
          lappend clock_pins $clock_pin
        }
      }
    }
    set launch_slack 1e9
    foreach launched [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set launch_slack [sta::time_sta_ui [$launched slack]]
    }
    set hold_slack 1e9
    foreach held [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      set hold_slack [sta::time_sta_ui [$held slack]]
    }
    # Take the count that leaves the enable and the launched paths the most slack
    # between them: in run sig-2 the beat gate's enable read -24.5 ps with its
    # registers launching at +16.2 ps, and no count met both with the margin.
    set stages 0
    set best [expr {min($enable_slack - $setup_margin, $launch_slack - $setup_margin)}]
    for {set count 1} {$count <= $max_stages && $count * $buffer_delay <= $hold_slack} {incr count} {
      set delay [expr {$count * $buffer_delay}]
      set worse [expr {min($enable_slack + $delay, $launch_slack - $delay) - $setup_margin}]
      if {$worse > $best + 1.0} {
        set best $worse
        set stages $count
      }
    }
    puts [format "eco: %s enable %.1f ps, %d registers (%d clock pins timed) launching at %.1f ps, enable hold %.1f ps: %d buffers" \
      [$gate getName] $enable_slack [llength $registers] [llength $clock_pins] $launch_slack $hold_slack $stages]
    if {$stages > 0} {
      lappend chosen [list [$gate findITerm CLK] $stages]
    }
  }
  # insert_buffer keeps the timer and the nets it changes up to date
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  foreach entry $chosen {
    lassign $entry iterm stages
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      insert_buffer -buffer_cell [lindex [get_lib_cells [$master getName]] 0] -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate_skew_$clock_delay_count -net_name clknet_gate_skew_$clock_delay_count
      [$iterm getNet] setSigType CLOCK
      incr clock_delay_count
    }
  }
}

# Find the clock buffer above a clock pin that has the wanted flavor
# Walks up from the pin through buffers only, at most max_levels of them, and
# returns the first that has a flavor in the map, with its master and the new one.
proc flavor_buffer_above {iterm flavors max_levels} {
  set net [$iterm getNet]
  for {set level 0} {$level < $max_levels && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set buffer [$driver getInst]
    if {![regexp {^(BUF[^_]*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> stem flavor]} {
      return {}
    }
    if {[dict exists $flavors $flavor]} {
      return [list $buffer [$buffer getMaster] [[ord::get_db] findMaster $stem[dict get $flavors $flavor]]]
    }
    set net [[$buffer findITerm A] getNet]
  }
  return {}
}

# Find the clock pin of the instance behind a timing pin
# A register has CLK, and a hardened partition its clk port.
proc clock_iterm_of {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Skew the clocks of the paths that miss setup
# A path that misses setup can take its capture clock later, or its launch clock
# earlier, where the paths on the other side of those registers have slack to spare.
# For each path end under setup_margin, the first buffer at most max_levels above the
# capture clock pin that has a slower flavor takes it, and the first above the launch
# clock pin that has a faster flavor takes that. The layout is the same, so no wire
# changes. In run sig-8 the broadcast registers at the spine's west end launched
# 851 ps after the clock edge at SS, against 660 ps at the partition input register
# that missed setup by 10.3 ps (flat analysis), and the register paths into them kept
# 16.6 ps or more. A swap is kept if it raises the total negative slack by a
# picosecond or more, adds no pin over the slew limit, and moves the worst setup slack
# and the worst hold slack below their floors by no more than 0.2 ps. The buffer's new
# input capacitance moves its neighbours' edges and so paths that it does not clock (in
# a trial on sig-3's layout, hold from 3.2 ps to 3.1 ps and setup from -16.6 ps to
# -16.7 ps). Hold is held to the worse of hold_margin and its value at the start.
# The registers of skew_ports are held within skew_limit of their clock's mean arrival, or to
# their start where they began outside it. Sign-off measures each register midway
# between its early and late arrival at each corner, and a trial on sig-3's layout
# that used late arrivals alone read 48.0 ps where sign-off read 44.1 ps.
proc skew_late_paths {passes max_levels setup_margin hold_margin skew_limit skew_ports} {
  set slower [dict create SL L L R]
  set faster [dict create R L L SL]
  set hold_floor [expr {min($hold_margin, [worst_slack -min]) - 0.2}]
  set port_registers [port_registers $skew_ports]
  set skew_floor [expr {max($skew_limit, [port_skew $port_registers])}]
  puts [format "eco: port skew %.1f ps at the start, held to %.1f ps" [port_skew $port_registers] $skew_floor]
  set skewed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Collect the clock pins first: each later search frees the path ends of the one before
    set capture_iterms {}
    set launch_iterms {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $setup_margin] {
      set end_pin [$path_end pin]
      if {![$end_pin is_top_level_port]} {
        lappend capture_iterms [clock_iterm_of $end_pin]
      }
      set start_pin [get_property $path_end startpoint]
      if {![$start_pin is_top_level_port]} {
        lappend launch_iterms [clock_iterm_of $start_pin]
      }
    }

    # Take one buffer for each clock pin, and none that both sides ask for
    set candidates [dict create]
    set directions [dict create]
    foreach {iterms flavors direction} [list $capture_iterms $slower later $launch_iterms $faster earlier] {
      foreach iterm $iterms {
        if {$iterm eq "NULL"} {
          continue
        }
        set candidate [flavor_buffer_above $iterm $flavors $max_levels]
        if {$candidate eq {}} {
          continue
        }
        set name [[lindex $candidate 0] getName]
        if {[dict exists $directions $name] && [dict get $directions $name] ne $direction} {
          dict set directions $name both
          continue
        }
        dict set directions $name $direction
        dict set candidates $name $candidate
      }
    }

    # Try each buffer alone, and keep the swaps that help
    set count 0
    dict for {name candidate} $candidates {
      if {[dict get $directions $name] eq "both"} {
        continue
      }
      lassign $candidate buffer kept master
      set setup [worst_slack -max]
      set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
      set slew_misses [sta::max_slew_violation_count]
      $buffer swapMaster $master
      set new_setup [worst_slack -max]
      set new_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
      set new_hold [worst_slack -min]
      set new_skew [port_skew $port_registers]
      set figures [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps, port skew %.1f ps" \
        $new_setup $new_total $new_hold $new_skew]
      if {$new_total < $total + 1.0 || $new_setup < $setup - 0.2 || $new_hold < $hold_floor
          || [sta::max_slew_violation_count] > $slew_misses || $new_skew > $skew_floor} {
        puts "eco: $name kept, as [$master getName] it gave $figures"
        $buffer swapMaster $kept
      } else {
        incr count
        puts "eco: $name to [$master getName] for [dict get $directions $name] clocks, $figures"
      }
    }
    if {$count == 0} {
      break
    }
    incr skewed $count
  }
  puts "eco: $skewed clock buffers swapped for setup"
}
# Find the registers on port paths
# Every register that one of the named ports reaches, or that reaches one of them.
proc port_registers {patterns} {
  set names [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

# Measure the worst port register's distance from its clock's mean arrival
proc port_skew {port_registers} {
  set worst 0.0
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_full_name $clock]] name pins means
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      dict for {corner time} $corners {
        set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
      }
    }
  }
  return [sta::time_sta_ui $worst]
}

# Measure each port register's earliest and latest distance from its clock's mean
proc port_register_offsets {port_registers} {
  set offsets [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_full_name $clock]] name pins means
    dict for {pin corners} $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_registers $cell]} {
        continue
      }
      dict for {corner time} $corners {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        if {[dict exists $offsets $cell]} {
          lassign [dict get $offsets $cell] early late
          dict set offsets $cell [list [expr {min($early, $offset)}] [expr {max($late, $offset)}]]
        } else {
          dict set offsets $cell [list $offset $offset]
        }
      }
    }
  }
  return $offsets
}

# Sum the distances of the port registers beyond limit, early and late (ps)
proc port_skew_excess {port_registers limit} {
  set sum 0.0
  dict for {cell offsets} [port_register_offsets $port_registers] {
    lassign $offsets early late
    set sum [expr {$sum + max(0.0, $late - $limit) + max(0.0, -$early - $limit)}]
  }
  return $sum
}

# Pull the port registers toward their clock's mean
# The routed clock wires put u_writer's port registers of the top up to 49.5 ps after
# the mean at SS in run sig-7, where the tree stage's placement estimate had read
# 25 ps, and u_bist.fail[2]_reg of the partition 47.6 ps before it in run sig-8,
# against the 47.15 ps that sign-off allows. The buffers up to max_levels above a port
# register that lies more than skew_limit from the mean take the faster flavor of the
# same layout if the register is late, and the slower one if it is early, so no wire
# changes. Two groups of registers lay within 0.3 ps of the worst, so a swap is judged
# by the distance beyond skew_limit summed over the port registers: it is kept if it
# lowers that sum by 0.5 ps or more, takes no port register beyond the worst distance
# at the start, adds no pin over the slew limit, and keeps setup and hold above the
# worse of their margin and their value at the start.
proc balance_port_leaves {passes max_levels setup_margin hold_margin skew_limit skew_ports} {
  set faster [dict create R L L SL]
  set slower [dict create SL L L R]
  set setup_floor [expr {min($setup_margin, [worst_slack -max]) - 0.2}]
  set hold_floor [expr {min($hold_margin, [worst_slack -min]) - 0.2}]
  set port_registers [port_registers $skew_ports]
  set block [ord::get_db_block]
  set skew_floor [port_skew $port_registers]
  puts [format "eco: port skew %.1f ps over %d port registers before the clock buffer swaps" \
    $skew_floor [dict size $port_registers]]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Collect the buffers above the late and the early port registers
    set candidates [dict create]
    set directions [dict create]
    dict for {cell offsets} [port_register_offsets $port_registers] {
      lassign $offsets early late
      if {$late > $skew_limit} {
        set flavors $faster
        set direction earlier
      } elseif {-$early > $skew_limit} {
        set flavors $slower
        set direction later
      } else {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $cell]
      }
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      for {set level 0} {$level < $max_levels && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF[^_]*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> stem flavor]} {
          break
        }
        set name [$buffer getName]
        if {[dict exists $directions $name] && [dict get $directions $name] ne $direction} {
          dict set directions $name both
        } elseif {[dict exists $flavors $flavor]} {
          dict set directions $name $direction
          dict set candidates $name \
            [list $buffer [$buffer getMaster] [[ord::get_db] findMaster $stem[dict get $flavors $flavor]]]
        }
        set net [[$buffer findITerm A] getNet]
      }
    }

    # Try each buffer alone, and keep the swaps that help
    set count 0
    dict for {name candidate} $candidates {
      if {[dict get $directions $name] eq "both"} {
        continue
      }
      lassign $candidate buffer kept master
      set excess [port_skew_excess $port_registers $skew_limit]
      set slew_misses [sta::max_slew_violation_count]
      $buffer swapMaster $master
      set new_excess [port_skew_excess $port_registers $skew_limit]
      set new_skew [port_skew $port_registers]
      set new_setup [worst_slack -max]
      set new_hold [worst_slack -min]
      set figures [format "excess %.1f ps, port skew %.1f ps, setup %.1f ps, hold %.1f ps" \
        $new_excess $new_skew $new_setup $new_hold]
      if {$new_excess > $excess - 0.5 || $new_skew > $skew_floor || $new_setup < $setup_floor || $new_hold < $hold_floor
          || [sta::max_slew_violation_count] > $slew_misses} {
        puts "eco: $name kept, as [$master getName] it gave $figures"
        $buffer swapMaster $kept
      } else {
        incr count
        puts "eco: $name to [$master getName] for [dict get $directions $name] clocks, $figures"
      }
    }
    if {$count == 0} {
      break
    }
    incr swapped $count
  }
  puts [format "eco: %d clock buffers swapped for port skew, port skew %.1f ps" $swapped [port_skew $port_registers]]
}
