# Floorplan stage

# A second session floorplans the scan netlist that the first one writes.
if {[info exists ::env(SCAN_NETLIST)]} {
  set design_input $::env(SCAN_NETLIST)
} else {
  set design_input 1_synth.v
}
source [file dirname [info script]]/common.tcl

# Swap flops for scan flops
if {$design_input eq "1_synth.v"} {
  write_db $build_dir/2_0_synth.odb
  exec [ord::get_exe_path] -python -exit $flow_dir/scripts/scan.py swap $level \
    $build_dir/2_0_synth.odb $build_dir/2_0_scan.odb >@ stdout 2>@ stderr
  set ::env(SCAN_NETLIST) 2_0_scan.odb
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  file delete $build_dir/2_0_synth.odb $build_dir/2_0_scan.odb
  exit
}

# Check the constraints
read_checked_sdc constraints/$level/flow.sdc
check_constrained "$level flow.sdc"

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the partition from cell area
if {$level eq "gpm_part"} {
  set core_width [expr {($cell_area / $core_utilization + $macro_area) / $core_height}]
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / $die_step) * $die_step}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

# Size the top from the partitions
if {$level eq "gpm_top"} {
  set part_master [[ord::get_db] findMaster $partition_master]
  set part_width [ord::dbu_to_microns [$part_master getWidth]]
  set part_height [ord::dbu_to_microns [$part_master getHeight]]
  set die_width [expr {$store_width + 2 * $part_width + $partition_channel + 2 * $core_margin}]
  set die_height [expr {2 * $part_height + $spine_height + $north_strip + 2 * $core_margin}]
}

# Create the rows and tracks
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Spread tie cells
repair_tie_fanout -separation 5 $tie_low
repair_tie_fanout -separation 5 $tie_high

# Place macros and pins
write_db $build_dir/2_1_init.odb
exec [ord::get_exe_path] -python -exit $flow_dir/scripts/floorplan.py \
  $level $build_dir/2_1_init.odb $build_dir/2_2_macros.def >@ stdout 2>@ stderr
read_def -incremental $build_dir/2_2_macros.def

# Cut rows around macros and insert taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $min_row_length

# Report the floorplan
report_design_area
set core [$block getCoreArea]
set core_text [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
set file [open $report_dir/floorplan.txt w]
puts $file [format "die %.3f x %.3f um" $die_width $die_height]
puts $file $core_text
puts $file [format "cell area %.1f um2" $cell_area]
puts $file [format "macro area %.1f um2" $macro_area]
close $file
puts "floorplan: $core_text"

write_db $build_dir/2_floorplan.odb
file delete $build_dir/2_1_init.odb $build_dir/2_2_macros.def
