# Clock tree procedures shared by the clock tree and post-route repair stages

# Find the clock gate behind a register, through buffers alone
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Register clock pins of clk, without clock gates and macros
proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean of the late clock arrivals at the pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers on port paths: those that an input of the
# patterns reaches, or that drive an output of them
proc port_register_pins {patterns register_pins} {
  set port_cells [dict create]
  foreach pin [get_fanout -from [get_ports -quiet $patterns -filter "direction == input"] -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports -quiet $patterns -filter "direction == output"] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set port_pins {}
  foreach pin $register_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  return $port_pins
}

# Feed a clock input pin through a chain of buffers placed beside its cell.
# The buffers and nets take the prefix and a running number; the chain's
# buffers are returned.
proc feed_through_buffers {iterm stages master prefix} {
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  set buffers {}
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$clock_delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block clknet_${prefix}_$clock_delay_count]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
    lappend buffers $buffer
    incr clock_delay_count
  }
  $iterm connect $net
  return $buffers
}

# Registers that a clock gate drives, through clock buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
