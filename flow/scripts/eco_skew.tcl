# Clock skew steps of the post-route repair

# Feed a clock pin through buffers
# The resizer's insert_buffer keeps the timer's parasitics in step: buffers made in
# the database alone stopped the repair that follows on EST-0104 (inconsistent
# parasitics state). No location is given, since insert_buffer -location stopped the
# stage in the detailed placer on this layout (see the settings of the gate step).
proc insert_clock_buffers {iterm stages master prefix} {
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  set block [ord::get_db_block]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set i 0} {$i < $stages} {incr i} {
    set name ${prefix}_$clock_delay_count
    insert_buffer -buffer_cell [lindex [get_lib_cells [$master getName]] 0] -load_pins [get_pins $pin_name] \
      -buffer_name clkbuf_$name -net_name clknet_$name
    # insert_buffer appends a number to the names, so the buffer is found as the pin's driver
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_$name* [[$driver getInst] getName]]} {
      puts "FAIL eco: no buffer clkbuf_$name ahead of $pin_name after insert_buffer"
      exit 1
    }
    set buffer [$driver getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr clock_delay_count
  }
  return $buffer
}

# Give registers that sit on a branch net a leaf buffer of their own
# The tree builder left u_config.staged_pairs[6]_reg on a branch net that fed 17
# leaf buffers 30 to 57 um from its driver (run sig-7), and its clock pin read
# 180.9 ps of slew at TT against 60. Such a register gets a clock buffer ahead of
# its clock pin, one level down like its neighbours on their leaves.
proc hang_branch_registers {} {
  global eco_branch_registers clock_root_buffer
  if {![info exists eco_branch_registers] || !$eco_branch_registers} {
    return
  }
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set block [ord::get_db_block]
  set registers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set branch 0
    set on_net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        set branch 1
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend on_net $iterm
      }
    }
    if {$branch} {
      foreach iterm $on_net {
        lappend registers [list $iterm [$net getName]]
      }
    }
  }
  foreach entry $registers {
    lassign $entry iterm net_name
    set buffer [insert_clock_buffers $iterm 1 $master branch_leaf]
    puts "eco: [[$iterm getInst] getName] on branch net $net_name, now behind [$buffer getName]"
  }
  puts "eco: [llength $registers] registers on branch nets given a leaf buffer"
}

# Latest offset from the mean clock arrival of each port register, over the loaded corners (ps)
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
        if {![dict exists $offsets $cell] || $offset > [dict get $offsets $cell]} {
          dict set offsets $cell $offset
        }
      }
    }
  }
  return $offsets
}

# Lateness of the port registers beyond limit, summed (ps)
proc port_lateness {port_registers limit} {
  set sum 0.0
  dict for {cell offset} [port_register_offsets $port_registers] {
    if {$offset > $limit} {
      set sum [expr {$sum + $offset - $limit}]
    }
  }
  return $sum
}

# Clock late the leaves whose registers miss setup
# A register on a port path can miss setup by the latency that its leaf lacks against
# the port reference register (run sig-7: u_sequencer.seq_next_pair[3]_reg, 30 ps
# before the mean, -20.2 ps from mc_tag[1]), while the paths that it launches have
# hundreds of picoseconds to spare. A leaf buffer that clocks only registers, one of
# them under setup_margin, is fed through up to max_stages clock buffers, one at a
# time, and keeps the count that leaves the most slack to the worse of its registers'
# inputs and the paths that they launch. Each added buffer must gain a picosecond,
# leave hold slack above 0 at its registers' data inputs (the hold repair that follows
# restores the margin, and mends the scan inputs, whose paths need no setup here),
# keep its port registers within skew_limit of the mean, and leave the design's worst
# setup slack where it was.
proc delay_late_leaves {max_stages setup_margin master skew_limit skew_ports} {
  if {$max_stages == 0} {
    return
  }
  # Collect the leaf buffers first: each later search frees the path ends of the one before
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  set port_registers [port_registers $skew_ports]

  set delayed 0
  dict for {name leaf} $leaves {
    set net_name [[[$leaf findITerm Y] getNet] getName]
    set clock_pins {}
    set data_pins {}
    set cells {}
    set registers_only 1
    foreach sink [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set cell [get_cells -of_objects $sink]
      # The tree's dummy loads clock nothing
      if {[string match clkload* [get_full_name $cell]]} {
        continue
      }
      if {[get_property $sink lib_pin_name] ne "CLK" || [string match ICG* [get_property $cell ref_name]]} {
        set registers_only 0
        break
      }
      lappend clock_pins $sink
      lappend cells [get_full_name $cell]
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend data_pins $pin
        }
      }
    }
    if {!$registers_only} {
      puts "eco: $name clocks more than registers, left as it is"
      continue
    }

    # Add buffers one at a time while each one helps
    set figures [leaf_figures $clock_pins $data_pins $cells $port_registers]
    lassign $figures setup_slack launch_slack hold_slack latest
    set best [expr {min($setup_slack, $launch_slack)}]
    puts [format "eco: %s setup %.1f ps, %d registers launching at %.1f ps, hold %.1f ps, latest port register %.1f ps" \
      $name $setup_slack [llength $clock_pins] $launch_slack $hold_slack $latest]
    set stages 0
    while {$stages < $max_stages} {
      set design_setup [worst_slack -max]
      set buffer [insert_clock_buffers [$leaf findITerm A] 1 $master leaf_skew]
      lassign [leaf_figures $clock_pins $data_pins $cells $port_registers] setup_slack launch_slack hold_slack latest
      set worse [expr {min($setup_slack, $launch_slack)}]
      set new_design_setup [worst_slack -max]
      puts [format "eco: %s with %d buffers: setup %.1f ps, launching at %.1f ps, hold %.1f ps, latest port register %.1f ps, design setup %.1f ps" \
        $name [expr {$stages + 1}] $setup_slack $launch_slack $hold_slack $latest $new_design_setup]
      # A leaf can clock a port reference register, whose delay moves every port path
      if {$worse < $best + 1.0 || $hold_slack < 0 || $latest > $skew_limit || $new_design_setup < $design_setup - 0.2} {
        remove_clock_buffer $buffer
        break
      }
      set best $worse
      incr stages
    }
    if {$stages > 0} {
      incr delayed
    }
    puts "eco: $name fed through $stages clock buffers"
  }
  puts "eco: $delayed leaves clocked later for setup"
}

# Setup, launch and hold slack and the latest port register of one leaf's registers (ps)
proc leaf_figures {clock_pins data_pins cells port_registers} {
  set setup_slack 1e9
  foreach path_end [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set setup_slack [sta::time_sta_ui [$path_end slack]]
  }
  set launch_slack 1e9
  foreach path_end [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set launch_slack [sta::time_sta_ui [$path_end slack]]
  }
  set hold_slack 1e9
  foreach path_end [find_timing_paths -to $data_pins -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set hold_slack [sta::time_sta_ui [$path_end slack]]
  }
  set latest -1e9
  set offsets [port_register_offsets $port_registers]
  foreach cell $cells {
    if {[dict exists $offsets $cell]} {
      set latest [expr {max($latest, [dict get $offsets $cell])}]
    }
  }
  return [list $setup_slack $launch_slack $hold_slack $latest]
}

# Take out the clock buffer that insert_clock_buffers put last ahead of a pin
# remove_buffers strips every buffer when its argument matches nothing, so the
# name is checked first.
proc remove_clock_buffer {buffer} {
  set name [$buffer getName]
  if {[llength [get_cells $name]] != 1} {
    puts "FAIL eco: clock buffer $name not found for removal"
    exit 1
  }
  remove_buffers $name
}

# Speed the clock buffers of late port registers
# The routed clock wires put u_writer's port registers up to 49.5 ps after the mean
# at SS in run sig-7, where the tree stage's placement estimate had read 25 ps, and
# sign-off allows 47.15 ps. The buffers up to max_levels above a port register that
# lies more than skew_limit from the mean take the faster flavor of the same layout,
# so no wire changes. Two groups of registers lay within 0.3 ps of the worst, so a
# swap is judged by the lateness over skew_limit summed over the port registers: it
# is kept if it lowers that sum by 0.5 ps or more, raises no port register beyond
# the worst distance at the start, adds no pin over the slew limit, and keeps setup
# and hold above the worse of their margin and their value at the start.
proc speed_late_port_leaves {passes max_levels setup_margin hold_margin skew_limit skew_ports} {
  set faster [dict create R L L SL]
  set setup_floor [expr {min($setup_margin, [worst_slack -max]) - 0.2}]
  set hold_floor [expr {min($hold_margin, [worst_slack -min]) - 0.2}]
  set port_registers [port_registers $skew_ports]
  set block [ord::get_db_block]
  set skew_floor [port_skew $port_registers]
  puts [format "eco: port skew %.1f ps before the clock buffer speed-up" $skew_floor]
  set sped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates [dict create]
    dict for {cell offset} [port_register_offsets $port_registers] {
      if {$offset <= $skew_limit} {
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
        if {[dict exists $faster $flavor]} {
          dict set candidates [$buffer getName] \
            [list $buffer [$buffer getMaster] [[ord::get_db] findMaster $stem[dict get $faster $flavor]]]
        }
        set net [[$buffer findITerm A] getNet]
      }
    }

    # Try each buffer alone, and keep the swaps that help
    set count 0
    dict for {name candidate} $candidates {
      lassign $candidate buffer kept master
      set excess [port_lateness $port_registers $skew_limit]
      set slew_misses [sta::max_slew_violation_count]
      $buffer swapMaster $master
      set new_excess [port_lateness $port_registers $skew_limit]
      set new_skew [port_skew $port_registers]
      set new_setup [worst_slack -max]
      set new_hold [worst_slack -min]
      set figures [format "lateness %.1f ps, port skew %.1f ps, setup %.1f ps, hold %.1f ps" \
        $new_excess $new_skew $new_setup $new_hold]
      if {$new_excess > $excess - 0.5 || $new_skew > $skew_floor || $new_setup < $setup_floor || $new_hold < $hold_floor
          || [sta::max_slew_violation_count] > $slew_misses} {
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
    incr sped $count
  }
  puts [format "eco: %d clock buffers sped for port skew, port skew %.1f ps" $sped [port_skew $port_registers]]
}
