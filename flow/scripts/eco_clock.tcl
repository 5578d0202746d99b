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

# Slow the clock buffers of late registers
# A register whose data misses setup can take its clock later where the paths that
# it launches have slack to spare. The buffer that drives its clock pin, or one at
# most max_levels up the tree, takes the slower flavor of the same layout, so no wire
# changes. A swap is kept if it raises the total negative slack by a picosecond or
# more, adds no pin over the slew limit, and moves the worst setup slack and the worst
# hold slack below their floors by no more than 0.2 ps. The buffer's new input
# capacitance moves its neighbours' edges and so paths that it does not clock (in a
# trial on sig-3's layout, hold from 3.2 ps to 3.1 ps and setup from -16.6 ps to
# -16.7 ps). Hold is held to the worse of hold_margin and its value at the start.
# The registers of skew_ports are held within skew_limit of their clock's mean arrival, or to
# their start where they began outside it. Sign-off measures each register midway
# between its early and late arrival at each corner, and a trial on sig-3's layout
# that used late arrivals alone read 48.0 ps where sign-off read 44.1 ps.
proc slow_late_leaves {passes max_levels setup_margin hold_margin skew_limit skew_ports} {
  set slower [dict create SL L L R]
  set hold_floor [expr {min($hold_margin, [worst_slack -min]) - 0.2}]
  set port_registers [port_registers $skew_ports]
  set skew_floor [expr {max($skew_limit, [port_skew $port_registers])}]
  puts [format "eco: port skew %.1f ps at the start, held to %.1f ps" [port_skew $port_registers] $skew_floor]
  set slowed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Collect the late pins first: each later search frees the path ends of the one before
    set late_pins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $setup_margin] {
      if {![[$path_end pin] is_top_level_port]} {
        lappend late_pins [sta::sta_to_db_pin [$path_end pin]]
      }
    }

    # Walk up from each clock pin to the first buffer with a slower flavor
    set candidates [dict create]
    foreach iterm $late_pins {
      set clock_iterm [[$iterm getInst] findITerm CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set net [$clock_iterm getNet]
      for {set level 0} {$level < $max_levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF[^_]*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> stem flavor]} {
          break
        }
        if {[dict exists $slower $flavor]} {
          dict set candidates [$buffer getName] \
            [list $buffer [$buffer getMaster] [[ord::get_db] findMaster $stem[dict get $slower $flavor]]]
          break
        }
        set net [[$buffer findITerm A] getNet]
      }
    }

    # Try each buffer alone, and keep the swaps that help
    set count 0
    dict for {name candidate} $candidates {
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
        puts "eco: $name to [$master getName], $figures"
      }
    }
    if {$count == 0} {
      break
    }
    incr slowed $count
  }
  puts "eco: $slowed clock buffers slowed for setup"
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
