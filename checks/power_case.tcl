# Power session of one level

set level $::env(POWER_LEVEL)
suppress_msg 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Take the macro masters from the flow settings
source flow/settings/gpm_part.tcl
set ram_master $macro_master
source flow/settings/gpm_top.tcl

# Read the typical Liberty as the flow does
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] end]
  }
}
foreach cell [list $ram_master $regfile_master] {
  read_liberty $lib_dir/$cell.lib
}
if {$level eq "gpm_top"} {
  read_liberty $::env(POWER_PART_VIEW)
}

# Load the level with its parasitics and the mode's constraints
read_verilog $::env(POWER_NETLIST)
link_design $level
read_spef $::env(POWER_SPEF)
if {$::env(POWER_IDEAL_CLOCKS) ne "1"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level/$::env(POWER_MODE).sdc
read_spef $::env(POWER_SPEF)
puts "power: $level linked, mode $::env(POWER_MODE)"

# Report each instance of the level in the run
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts "power: scope $scope"
  puts $annotation
  puts $report
}
