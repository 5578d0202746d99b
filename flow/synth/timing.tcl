# Synthesized netlist timing
set level $::env(LEVEL)
set out $::env(BUILD)
source flow/settings/synth_$level.tcl

# Read the slow-corner libraries
# Every Vt is read, because the SDC names RVT drivers and the later stages may use all three.
suppress_msg 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach macro $synth_macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the partition's slow view at the top when it exists
foreach block $synth_blackboxes {
  set view [file dirname $out]/$block/views/${block}_slow.lib
  if {[file exists $view]} {
    read_liberty $view
  } else {
    puts "timing: no view $view, so paths through $block are not timed"
  }
}

read_verilog $out/1_synth.v
link_design $level
read_sdc constraints/$level/flow.sdc

# Report without wires
set report $out/reports/synth_timing.rpt
set registers_to_registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
check_setup -verbose
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max {*}$registers_to_registers -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report

# Summarize the slack
set internal [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$registers_to_registers] 0]
set internal_slack [expr {$internal eq "" ? "none" : [sta::format_time [$internal slack] 1]}]
set file [open $report a]
puts $file "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $file "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $file "worst register to register $internal_slack"
puts $file "worst hold [sta::format_time [sta::worst_slack_cmd min] 1]"
close $file
puts "timing: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, register to register $internal_slack ps"
