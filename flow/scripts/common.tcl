# Shared stage setup

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [pwd]/flow
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs

source $flow_dir/settings/$level.tcl

if {![info exists corners]} {
  set corners {slow}
}

# Repair options that the settings ask for
set keep_buffers [expr {[info exists setup_repair_keeps_buffers] && $setup_repair_keeps_buffers ? "-skip_buffer_removal" : ""}]
set wire_limit [expr {[info exists repair_max_wire_length] ? [list -max_wire_length $repair_max_wire_length] : {}}]

suppress_message STA 1212

set part_views [file dirname $build_dir]/gpm_part/views
if {$level eq "gpm_part"} {
  set macro_cells {fakeram7_64x256}
} else {
  set macro_cells {fakeregfile_128x64}
}

# Read the LEFs unless a database holds them
set lef_dir $platform_dir/lef
if {[file extension $design_input] ne ".odb"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    read_lef $lef_dir/$cell.lef
  }
  if {$level eq "gpm_top"} {
    read_lef $part_views/gpm_part.lef
  }
}

# Read Liberty for each corner
set corner_tags [dict create slow SS fast FF typ TT]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {

      # Two releases of some views share one library name, so take the newest.
      set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] end]
      read_liberty -corner $corner $lib
    }
  }

  # The macros have typical views only, so every corner reads them.
  foreach cell $macro_cells {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$cell.lib
  }
  if {$level eq "gpm_top"} {
    read_liberty -corner $corner $part_views/gpm_part_$corner.lib
  }
}

# Load the design
if {[file extension $design_input] eq ".odb"} {
  read_db $build_dir/$design_input
} else {
  read_verilog $build_dir/$design_input
  link_design $level
}

# Set wire parasitics
source $platform_dir/setRC.tcl

# Clock nets run on M5, which has 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5

# M8 and M9 carry only supply, and the platform leaves them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# Hold the scan lockups at DLLx1, which the chain check expects. They are the only
# latches, and are left free otherwise because the tree builder and the detailed
# placer both stop on a dont_touch cell.
set_dont_use {DLLx2_* DLLx3_*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H

# Read an SDC strictly
proc read_checked_sdc {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $messages]
  if {$unmatched > 0} {
    puts "FAIL $sdc_file: $unmatched warnings while reading, each a constraint that matches nothing"
    exit 1
  }
}

# Fail on unconstrained endpoints
proc check_constrained {label} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $messages -> count]} {
    puts "FAIL $label: $count unconstrained endpoints"
    exit 1
  }
  puts "check $label: every endpoint is constrained"
}

# Write the slack summary and worst paths of a session, and return the summary
# Placement leaves hold out (-setup_only), since its clock is still ideal.
proc write_timing_report {file args} {
  set setup_only [expr {"-setup_only" in $args}]
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  if {!$setup_only} {
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
  }
  report_checks -path_delay max -fields {fanout slew cap} -digits 1 >> $file
  if {!$setup_only} {
    report_checks -path_delay min -fields {fanout slew cap} -digits 1 >> $file
  }
  return [join [split [exec head -[expr {$setup_only ? 2 : 4}] $file] \n] {, }]
}
