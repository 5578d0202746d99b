# Placement stage

# A report session times the placed design in one mode at the slow corner.
if {[info exists ::env(REPORT_MODE)]} {
  set design_input 4_place.odb
  source [file dirname [info script]]/common.tcl
  set mode $::env(REPORT_MODE)
  read_checked_sdc constraints/$level/$mode.sdc
  source [file dirname [info script]]/untimed.tcl
  list_unconstrained "$level $mode" $report_dir/place_untimed_$mode.txt
  estimate_parasitics -placement

  # List the worst endpoints
  set file [open $report_dir/place_paths_$mode.txt w]
  puts $file [format "%10s %6s  %-50s %s" "slack_ps" "depth" "startpoint" "endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set depth 0
    foreach pin [$path pins] {
      if {$pin ne $start && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $file [format "%10.1f %6d  %-50s %s" [expr {[$path_end slack] * 1e12}] $depth \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $file

  set file $report_dir/place_timing_$mode.txt
  puts "place $mode: [write_timing_report $file -setup_only]"
  exit
}

# A second session repairs the placement once the chains are stitched, and the gpl
# target stops it there (PLACE_STOP=gpl).
set stitched [info exists ::env(PLACE_STITCHED)]
set design_input [expr {$stitched ? "4_1_gpl.odb" : "3_pdn.odb"}]
source [file dirname [info script]]/common.tcl
read_checked_sdc constraints/$level/flow.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Close the ceiling layer to the global router
if {[info exists global_route_ceiling_layer]} {
  set_routing_layers -signal $min_routing_layer-$global_route_ceiling_layer \
    -clock $min_clock_layer-$global_route_ceiling_layer
  set_global_routing_layer_adjustment $global_route_ceiling_layer 1.0
}

if {!$stitched} {

  # Buffer the ports
  buffer_ports

  # Place globally
  global_placement -timing_driven -routability_driven -density $place_density

  # Place the port buffers at their pins
  # The timing-driven placer left some port buffers far from their ports (run sig-5:
  # the buffer of scan_in[17] 110 um away, with 326.6 ps at its input against 320).
  # Each goes to the row point nearest its pin, and the legalizer then takes it to
  # the nearest free site.
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach box $rows {
        set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set y [$box yMin]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "place: $moved port buffers placed at their pins"
  write_db $build_dir/4_0_gpl.odb

  # Stitch the chains by placement
  exec [ord::get_exe_path] -python -exit $flow_dir/scripts/scan.py stitch $level \
    $build_dir/4_0_gpl.odb $build_dir/4_1_gpl.odb >@ stdout 2>@ stderr
  file delete $build_dir/4_0_gpl.odb
  set ::env(PLACE_STITCHED) 1
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  exit
}
estimate_parasitics -placement
check_constrained "$level placed"
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "gpl"} {
  exit
}

# Repair slew, capacitance and fanout
# Where the settings give a wire length, longer nets get repeaters as well (see gpm_top.tcl).
repair_design {*}$wire_limit

# Repair setup
# Where the settings ask, it keeps every buffer, the repeaters of long nets among them.
if {$place_repair_timing} {
  repair_timing -setup -skip_last_gasp {*}$keep_buffers -repair_tns $place_repair_tns -max_passes $place_repair_passes
}

# Legalize
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "FAIL $level placement: $message"
  exit 1
}
estimate_parasitics -placement

# Check the rails
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt} message]} {
    puts "FAIL $level placed grid: $net $message"
    exit 1
  }
}

write_db $build_dir/4_place.odb

# Report area, utilization and Vt shares
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set file [open $report_dir/place_area.txt w]
puts $file [format "cells %d" $cells]
puts $file [format "cell area %.1f um2" $cell_area]
puts $file [format "tap area %.1f um2" $tap_area]
puts $file [format "macro area %.1f um2" $macro_area]
puts $file [format "core area %.1f um2" $core_area]
puts $file [format "utilization of the free area %.1f %%" [expr {100.0 * $cell_area / $free_area}]]
foreach vt {L R SL} {
  puts $file [format "%sVT cells %d (%.1f %%)" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / $cells}]]
}
close $file
puts [exec cat $report_dir/place_area.txt]

# Draw the placement
# Coarser than 0.15 um a pixel, the picture leaves out the standard cells.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png

# Estimate congestion without keeping the routes
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
  -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
set table [string range $route_log [string first "Final congestion report" $route_log] end]
set file [open $report_dir/place_congestion.txt w]
puts $file [string range $table 0 [string first "\n\n" $table]]
close $file

# Time each mode
foreach mode $report_modes {
  set ::env(REPORT_MODE) $mode
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}
