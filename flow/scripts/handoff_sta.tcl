# Hand-off timing read-back

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set folder $::env(HANDOFF)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212

source flow/settings/$level.tcl
if {$level eq "gpm_part"} {
  set macro_cells [list $macro_master]
} else {
  set macro_cells [list $regfile_master]
}

# Stop the session on the first command that fails
proc step {label script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "handoff: error $label: $message"
    exit 1
  }
}

# Read Liberty of the corner
# The cell lists follow the flow's own, and the partition is a macro read from its own view.
set corner_tags [dict create slow SS fast FF typ TT]
set tag [dict get $corner_tags $corner]
step "standard cell Liberty" {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] end]
    }
  }
}
step "macro Liberty" {
  foreach cell $macro_cells {
    read_liberty $lib_dir/$cell.lib
  }
}
if {$level eq "gpm_top"} {
  step "partition Liberty" {
    read_liberty $::env(PART_VIEWS)/gpm_part_$corner.lib
  }
}
puts "handoff: Liberty of $corner read"

# Link the netlist
step "netlist" {
  read_verilog $folder/$level.v
  link_design $level
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "handoff: linked $level with [llength [get_cells *]] cells, [llength [get_nets *]] nets and [llength $ports] ports"

# List the partition copies
if {$level eq "gpm_top"} {
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
  puts "handoff: copies of $partition_master [join $copies { }]"
}

# Read the mode's constraints
sta::redirect_string_begin
set failed [catch {read_sdc $folder/${level}_$mode.sdc} message]
set messages [sta::redirect_string_end]
foreach line [split [string trimright $messages] \n] {
  puts "handoff: sdc message $line"
}
if {$failed} {
  puts "handoff: error constraints: $message"
  exit 1
}
puts "handoff: sdc warnings [regexp -all -line {^Warning} $messages]"
puts "handoff: clocks [llength [all_clocks]]"

# Read the parasitics
step "parasitics" {
  read_spef $folder/${level}_$corner.spef
}

# Count drivers without parasitics
# A driver without a net (a clock tree's dummy load) or whose net has no load (a
# buffer left without fanout by repair) needs no parasitics, so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set found [dict create]
set listed [dict create unannotated 0 {partially unannotated} 0]
set section ""
set unannotated {}
set no_net 0
set unloaded {}
set unparsed 0
foreach line [split [string trimright $messages] \n] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^( +)(\S+)$} $line -> indent name]} {
    if {[string length $indent] == 1} {
      dict incr listed $section
    }
    if {$section eq "unannotated"} {

      # A pin without a net gives the object NULL.
      set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
      set net [get_nets -quiet -of_objects $object]
      if {$net in {"" NULL}} {
        incr no_net
      } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
      } else {
        lappend unloaded [get_full_name $net]
      }
    }
  } elseif {$line ne ""} {
    incr unparsed
  }
}
set understood [expr {[dict size $found] == 2 && $unparsed == 0}]
dict for {key count} $listed {
  if {![dict exists $found $key] || [dict get $found $key] != $count} {
    set understood 0
  }
}
if {!$understood} {
  puts "handoff: error parasitics: annotation report not understood, counts $found, listed $listed, $unparsed other lines"
  exit 1
}
set partial [dict get $found {partially unannotated}]
puts "handoff: drivers without a net $no_net"
puts "handoff: nets without load [llength $unloaded] [lrange $unloaded 0 9]"
puts "handoff: partially annotated drivers $partial"
puts "handoff: unannotated drivers [llength $unannotated] [lrange $unannotated 0 9]"

# Compare the level's own Liberty view with the netlist ports
# Every bit of a bus is a pin of its own, and the supply pins have no port.
step "own Liberty" {
  read_liberty $folder/${level}_$corner.lib
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  puts "handoff: error own Liberty: no cell $level in library ${level}_$corner"
  exit 1
}
set pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
    lappend pins [get_name $pin]
  }
}
set pins [lsort $pins]
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
puts "handoff: liberty pins [llength $pins], missing [llength $missing] [lrange $missing 0 9], extra [llength $extra] [lrange $extra 0 9]"
puts "handoff: session done"
