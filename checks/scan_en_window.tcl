# scan_en change window against the clocks

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag $::env(WINDOW_CORNER)
suppress_msg 1212

# Read the Liberty of the corner and the flat design
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] end]
  }
}
foreach cell {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$cell.lib
}
foreach netlist $::env(WINDOW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(WINDOW_TOP)
read_spef $::env(WINDOW_SPEF)
set_cmd_units -time ps -capacitance fF
puts "window: $tag design read"

# Clock both scanned domains from their ports
# scan_en changes at the clk port edge, so setup gives the lead it needs before
# an edge and hold the delay it needs after one.
set period 10000
create_clock -name clk -period $period [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period $period [get_ports ring_clk]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
if {[llength [get_clocks -quiet ring_clk]]} {
  set_input_delay 0 -clock ring_clk -add_delay [get_ports scan_en]
}
puts "window: constraints set"
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Judge the scan enables
# Time the design before reading paths, since reading them first crashes this build
report_checks -path_delay min_max > /dev/null
puts "window: timed"
set enables [get_pins -hierarchical */SE]

# Read each search before the next, since a new search frees the old paths
foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $delay \
    -group_path_count [expr {[llength $enables] + 1}] -endpoint_path_count 1]
  if {[llength $ends] != [llength $enables]} {
    error "window: [llength $enables] SE pins, [llength $ends] $side paths"
  }
  set worst 1e9
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $worst} {
      set worst $slack
      set pin [get_full_name [get_property $end endpoint]]
    }
  }
  if {$side eq "setup"} {
    puts "window: $tag lead before the next edge [format %.1f [expr {$period - $worst}]] ps, at $pin"
  } else {
    puts "window: $tag delay after the last edge [format %.1f [expr {-$worst}]] ps, at $pin"
  }
}
