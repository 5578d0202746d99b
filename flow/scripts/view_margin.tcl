# Margin that the hand-off timing views leave out at each interface of a level
#
# write_timing_model leaves the derates out, so the views' checks and arcs at the ports are
# those of the paths without on-chip variation. This session times one mode at one corner
# on the final layout, as the final stage's reports do, once with the level's derates and
# once with every derate at 1, and prints for each group of ports the largest loss of slack
# that the derates cause at any port of the group. The port delays are moved to the ideal
# edge of their clock, so that no clock tree outside the views' arcs and checks is derated:
# the loss is then the derate of the paths inside the level, from an input to its capture
# register with that register's clock, and from an output's launch clock to the output.
# Env: LEVEL, BUILD, PLATFORM_DIR, MARGIN_MODE, MARGIN_CORNER. flow/settings/view_margin_LEVEL.tcl
# gives view_margin_groups, a list of group names and port patterns. Prints "margin MODE CORNER
# GROUP CHECK ..." lines.
# It reports figures and is no check: it fails only when it cannot time a group.

source flow/settings/final_$::env(LEVEL).tcl
source flow/settings/view_margin_$::env(LEVEL).tcl
set corners [list $::env(MARGIN_CORNER)]
set design_input 6_final.odb
source [file dirname [info script]]/common.tcl
set mode $::env(MARGIN_MODE)
set corner $corners
read_spef $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_checked_sdc constraints/$level/$mode.sdc
read_spef $build_dir/6_final_$corner.spef

# Port delays at the ideal clock edge, without the reference pins of the mode constraints
set group_ports {}
foreach {group clock pattern} $view_margin_groups {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    puts "FAIL view_margin: no port matches $pattern"
    exit 1
  }
  dict set group_ports $group $ports
  foreach port $ports {
    if {[sta::port_direction $port] eq "input"} {
      unset_input_delay $port
      set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
      unset_output_delay $port
      set_output_delay 0 -clock [get_clocks $clock] $port
    }
  }
}

# Worst slack of each port of a group, on the side given
proc port_slacks {ports side} {
  set slacks {}
  foreach port $ports {
    set dir [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    set paths [sta::find_timing_paths -path_delay $side $dir $port -group_path_count 1 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      dict set slacks [get_full_name $port] [expr {[$path slack] * 1e12}]
    }
  }
  return $slacks
}

set side_of {setup max hold min}
set derated {}
dict for {group ports} $group_ports {
  foreach {check side} $side_of {
    dict set derated $group $check [port_slacks $ports $side]
  }
}

# The same paths with every derate at 1
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
foreach cell $macro_cells {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$cell]
}

dict for {group ports} $group_ports {
  foreach {check side} $side_of {
    set with [dict get $derated $group $check]
    set without [port_slacks $ports $side]
    if {[dict size $with] == 0} {
      puts "margin $mode $corner $group $check: no timed path"
      continue
    }
    set loss 0.0
    set loss_port {}
    dict for {port slack} $with {
      if {![dict exists $without $port]} {
        puts "FAIL view_margin: $port is timed with the derates and not without them"
        exit 1
      }
      set delta [expr {[dict get $without $port] - $slack}]
      if {$delta > $loss} {
        set loss $delta
        set loss_port $port
      }
    }
    puts [format "margin %s %s %s %s: %d ports timed, the derates take up to %.1f ps (%s)" \
      $mode $corner $group $check [dict size $with] $loss $loss_port]
  }
}
exit
