# Flat timing session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform_dir $::env(PLATFORM_DIR)
suppress_msg 1212
set lib_dir $platform_dir/lib/NLDM

# Take the macro masters from the flow settings
source flow/settings/gpm_part.tcl
set ram_master $macro_master
source flow/settings/gpm_top.tcl

# Read Liberty of this corner
# The cell lists follow the flow's own: every flavor, the newest release of each
# library, and the macros' typical views at every corner.
set corner_tags [dict create slow SS fast FF typ TT]
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] end]
  }
}
foreach cell [list $ram_master $regfile_master] {
  read_liberty $lib_dir/$cell.lib
}
puts "flat: Liberty of $corner read"

# Link both levels
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gpm_top
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition_master} {
    lappend copies [get_full_name $cell]
  }
}
puts "flat: linked gpm_top with [llength $copies] copies of $partition_master: [lsort $copies]"
puts "flat: copies [llength $copies]"

# Read the flat parasitics
# The nets across partition pins carry the wires of both levels, joined at the
# pin by checks/spef_stitch.py.
read_spef $::env(FLAT_SPEF)
puts "flat: parasitics read"

# Take the top's own port reference pins
# The mean clock arrival of this session counts the partitions' registers too, so
# the port budgets start from the reference pins that the top's final stage chose
# with the partitions as views, as sign-off times the top.
if {$::env(FLAT_IDEAL_CLOCKS) ne "1"} {
  set record [open $::env(FLAT_TOP_CONSTRAINTS)]
  set text [read $record]
  close $record
  set ::port_reference_pins [dict create]
  foreach {match clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set ::port_reference_pins $clock $pin
  }
  puts "flat: port reference pins [dict size $::port_reference_pins]: $::port_reference_pins"
}

# Read the mode's constraints
if {$::env(FLAT_IDEAL_CLOCKS) ne "1"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc constraints/gpm_top/$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
puts "flat: sdc warnings [regexp -all -line {^Warning} $messages]"

# Free scan_en where the mode holds it high
# OpenSTA passes no clock through an ICG whose SE is held at 1, so the gated
# registers would stay untimed. scan_en takes the scan ports' budget instead, as
# in the final stage's reports of the same mode.
if {$::env(FLAT_SCAN_EN_FREE) eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$clk_edge -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
  puts "flat: scan_en free"
}

# Derate the partition RAMs as the partition's own constraints do, since the top's
# constraints see only the partition views and leave the RAMs at 5%.
source constraints/gpm_part/derates.tcl

# Read the parasitics again, since loads that the SDC sets are timed wrongly until then
# Time the design first: read twice with no timing in between, as when the reference
# pins are named and the mean-arrival lookup never times it, the partitions' nets
# read up to 97.8 fF and setup -278.4 ps inside them (run sig-3).
sta::worst_slack_cmd max
read_spef $::env(FLAT_SPEF)

# Count annotated nets and constrained endpoints
# A driver whose net lacks parasitics beyond a partition pin is counted apart,
# since it shows a net that the flat parasitics did not join. A driver without
# load needs no parasitics.
proc level_of {pin copies} {
  set head [lindex [split $pin /] 0]
  return [expr {$head in $copies && [llength [split $pin /]] > 2 ? $head : "top"}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set unannotated 0
set unloaded 0
set boundary 0
set interior 0
set section ""
set driver ""
set crossing 0
foreach line [split $messages \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^( +)(\S+)$} $line -> indent pin]} {
    continue
  }
  if {$section eq "unannotated"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == input"]
    if {[llength $loads]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {[string length $indent] == 1} {
    if {$driver ne ""} {
      incr [expr {$crossing ? "boundary" : "interior"}]
    }
    set driver $pin
    set crossing 0
  } elseif {[level_of $pin $copies] ne [level_of $driver $copies]} {
    set crossing 1
  }
}
if {$driver ne ""} {
  incr [expr {$crossing ? "boundary" : "interior"}]
}
puts "flat: unjoined drivers across partition pins $boundary"
puts "flat: note: $unloaded drivers without load have no parasitics"
puts "flat: unannotated drivers [expr {$unannotated + $interior}]"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {![regexp {([0-9]+) unconstrained endpoint} $messages -> unconstrained]} {
  set unconstrained 0
}
puts "flat: unconstrained endpoints $unconstrained"

# Report the worst paths
set report $::env(FLAT_REPORT)
report_checks -path_delay max -fields {fanout slew cap} -digits 1 > $report
report_checks -path_delay min -fields {fanout slew cap} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

# Summarize the slack
set figures {}
foreach side {max min} {
  lappend figures [sta::format_time [sta::worst_slack_cmd $side] 1] [sta::format_time [sta::total_negative_slack_cmd $side] 1]
}
puts "flat: result $mode $corner [join $figures { }]"
