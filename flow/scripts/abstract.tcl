# Partition abstract views

# Each corner writes its Liberty in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
set design_input 4_place.odb
source [file dirname [info script]]/common.tcl
file mkdir $part_views

# Write the LEF and start one session for each corner
if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $part_views/gpm_part.lef
  puts "abstract: wrote $part_views/gpm_part.lef"
  foreach corner {slow fast typ} {
    set ::env(VIEW_CORNER) $corner
    exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  }
  unset ::env(VIEW_CORNER)
  exit
}

# Drop port drivers while the SDC is read, since the model would count them into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_checked_sdc constraints/$level/flow.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Write the timing model of this corner
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
source [file dirname [info script]]/part_model.tcl
write_part_model $corners $part_views/gpm_part_$corners.lib
