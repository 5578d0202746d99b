# scan_en settle time

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set report $::env(SETTLE_REPORT)
suppress_msg 1212

# Read the SS Liberty
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
  }
}
foreach cell {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$cell.lib
}
if {[info exists ::env(SETTLE_PART_LIB)]} {
  read_liberty $::env(SETTLE_PART_LIB)
}
puts "settle: Liberty read"

# Link the netlists
foreach netlist $::env(SETTLE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SETTLE_TOP)
puts "settle: linked $::env(SETTLE_TOP)"

# Read the parasitics
foreach spef $::env(SETTLE_SPEF) {
  read_spef $spef
}
puts "settle: parasitics read"
set_cmd_units -time ps -capacitance fF

# Drive scan_en as the port budgets do
# The arrival counts from the port edge at time 0 on a virtual clock, so the
# figure is the tree delay alone.
create_clock -name tester -period 10000
# A partition read alone takes the edge that the top gives its pin instead.
set_input_delay 0 -clock tester [get_ports scan_en]
if {[info exists ::env(SETTLE_INPUT_SLEW)]} {
  set_input_transition $::env(SETTLE_INPUT_SLEW) [get_ports scan_en]
  puts "settle: scan_en input slew $::env(SETTLE_INPUT_SLEW) ps"
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
}

# Collect the scan enables
set enables [get_pins -hierarchical */SE]
if {![llength $enables]} {
  error "settle: no SE pin found"
}
set flops 0
set gates 0
foreach pin $enables {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    incr gates
  } else {
    incr flops
  }
}
puts "settle: $flops scan flop SE pins, $gates clock gate SE pins"

# Find the worst arrival from scan_en
# Only paths that start at scan_en count, and every pin must have one.
proc worst_arrival {pins} {
  set ends [find_timing_paths -unconstrained -from [get_ports scan_en] -to $pins \
    -path_delay max -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]
  set worst ""
  set worst_time -1
  foreach end $ends {
    set time [get_property [lindex [get_property $end points] end] arrival]
    if {$time > $worst_time} {
      set worst_time $time
      set worst [get_full_name [get_property $end endpoint]]
    }
  }
  return [list $worst $worst_time [expr {[llength $pins] - [llength $ends]}]]
}

set out [open $report w]
foreach derate {1.00 1.05} {

  # Apply the late derate of the mode constraints
  set_timing_derate -late $derate -cell_delay
  set_timing_derate -late $derate -net_delay
  # Time the tree before the pins are read, since reading them first crashes this build
  report_checks -unconstrained -from [get_ports scan_en] > /dev/null
  lassign [worst_arrival $enables] pin time missing
  if {$missing} {
    error "settle: $missing SE pins without a path from scan_en"
  }
  set slew [get_property [get_pins $pin] slew_max]
  set line "settle: late derate $derate, worst SE arrival [format %.1f $time] ps at $pin (slew [format %.1f $slew] ps)"
  puts $line
  puts $out $line

  # Give the worst of every endpoint that scan_en reaches
  set ends [find_timing_paths -unconstrained -from [get_ports scan_en] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set any_time -1
  set any_pin ""
  foreach end $ends {
    set time [get_property [lindex [get_property $end points] end] arrival]
    if {$time > $any_time} {
      set any_time $time
      set any_pin [get_full_name [get_property $end endpoint]]
    }
  }
  set line "settle: late derate $derate, [llength $ends] endpoints reached, worst [format %.1f $any_time] ps at $any_pin"
  puts $line
  puts $out $line

  # Split the worst arrival by level
  set groups [dict create]
  foreach pin $enables {
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    set group [expr {[llength [split $name /]] > 2 ? $head : "top"}]
    dict lappend groups $group $pin
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [worst_arrival [dict get $groups $group]] pin time missing
    if {$missing} {
      error "settle: $missing SE pins of $group without a path from scan_en"
    }
    set line "settle: late derate $derate, $group [llength [dict get $groups $group]] SE pins, worst [format %.1f $time] ps at $pin"
    puts $line
    puts $out $line
  }

  # Give the probe pins
  # A probe is a pin of the scan_en tree itself, so its arrival comes from scan_en.
  set probes {}
  if {[info exists ::env(SETTLE_PROBES)]} {
    set probes [lsort [get_pins $::env(SETTLE_PROBES)]]
  }
  foreach pin $probes {
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {![string is double -strict $arrival] || $arrival < 0} {
      error "settle: [get_full_name $pin] has no arrival"
    }
    set line "settle: late derate $derate, [get_full_name $pin] at [format %.1f $arrival] ps, slew [format %.1f [get_property $pin slew_max]] ps"
    puts $line
    puts $out $line
  }
}
close $out

# Report the worst path
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
report_checks -unconstrained -from [get_ports scan_en] > /dev/null
lassign [worst_arrival $enables] pin time missing
report_checks -unconstrained -from [get_ports scan_en] -to [get_pins $pin] -fields {slew cap fanout} -digits 1 >> $report
puts "settle: done"
