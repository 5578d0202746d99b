# Level synthesis
yosys -import

set level $::env(LEVEL)
set out $::env(BUILD)
source flow/settings/synth_$level.tcl
file mkdir $out/reports

# Collect the slow-corner libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach vt $synth_vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
set macro_libs {}
foreach macro $synth_macros {
  lappend macro_libs $lib_dir/$macro.lib
}

set first_vt [lindex $synth_vt_list 0]
set tag [string range $first_vt 0 end-2]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_*.lib]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Elaborate the RTL
set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Run the coarse passes
synth -top $level -run :fine

# List register arrays, which become flops
foreach memory [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  if {$memory ne ""} {
    puts "synth: register array $memory"
  }
}

# Map to generic gates without ABC
set map_args {}
if {$synth_adder_map ne ""} {
  lappend map_args -extra-map +/choices/$synth_adder_map.v
}
synth -top $level -run fine:check -noabc {*}$map_args
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Stop on latches, which only the clock gate cells may hold
set latches [tee -q -s result.string select -list t:\$_DLATCH*]
if {[string trim $latches] ne ""} {
  error "synth: latches in $level: $latches"
}

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  return [lindex $text 0]
}

# Collect the unit instances
set unit_paths [dict create]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set base [lindex [split $module \$] 0]
  set path [expr {$module eq $level ? "" : [string range $module [string length $level.$base]+1 end]}]
  dict set unit_paths $path $base

  # Keep asynchronous and falling-edge flops in the TAP
  set special [count [list $module/t:DFFASRHQN* $module/t:DFFLQN*]]
  if {$special > 0} {
    set allowed 0
    foreach pattern $synth_async_modules {
      if {[string match $pattern $base]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "synth: $level.$path ($base) holds $special asynchronous or falling-edge flops"
    }
  }
}
design -save flops_mapped

# Write the ABC constraints
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $file "set_load 3.898"
close $file

set abc_args [list -D $synth_abc_delay_ps -constr $constr {*}$liberty_args {*}$dont_use_args]
if {$synth_abc_script ne ""} {
  lappend abc_args -script "+[join $synth_abc_script {;}]"
}

# Map each unit on its own for the counts
abc {*}$abc_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth_hier.v

# Count the cells of each unit by their instance prefix
# Flattening first drops logic whose outputs no parent reads.
flatten
opt_clean -purge

proc unit_counts {selection unit_paths} {
  set counts [dict create]
  foreach name [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    set name [string map [list "\$flatten\\" "" "\\" ""] [lindex [split $name /] end]]
    set parts [split $name .]
    for {set depth [expr {[llength $parts] - 1}]} {$depth >= 0} {incr depth -1} {
      set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
      if {[dict exists $unit_paths $path]} {
        break
      }
    }
    dict incr counts $path
  }
  return $counts
}

set unit_cells [unit_counts t:*_ASAP7_75t_* $unit_paths]
set unit_flops [unit_counts t:DFF* $unit_paths]
set unit_macros [unit_counts [list t:fakeram* t:fakeregfile* t:gpm_part] $unit_paths]
set hier_cells [count t:*_ASAP7_75t_*]

# Map the flat netlist for placement
# Flat mapping lets ABC work on whole paths across units. On the partition it gained about
# 110 ps and used 12% fewer cells than mapping unit by unit.
design -load flops_mapped
flatten
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge
check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat -top $level {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Write the cell mix
set cells [count t:*_ASAP7_75t_*]
set buffers [count [list t:BUFx* t:HB*x* t:TIEHI* t:TIELO*]]
set flops [count t:DFF*]
set file [open $out/1_synth.stat w]
puts $file "level $level"
puts $file "abc_delay_ps $synth_abc_delay_ps"
puts $file "cells $cells"
puts $file "logic_cells [expr {$cells - $buffers}]"

set stat_file [open $out/reports/synth_stat.txt]
set stat_text [read $stat_file]
close $stat_file
if {[regexp {Chip area for module '[^']*': ([0-9.]+)} $stat_text -> area]} {
  puts $file [format "cell_area_um2 %.1f" $area]
}

puts $file "flops $flops"
foreach type {DFFHQN DFFASRHQN DFFLQN ICG} {
  puts $file "  $type [count t:${type}*]"
}
foreach vt $synth_vt_list {
  set vt_cells [count t:*_ASAP7_75t_[string range $vt 0 end-2]]
  puts $file [format "vt %-4s %7d %5.1f%%" $vt $vt_cells [expr {100.0 * $vt_cells / max($cells, 1)}]]
}
foreach macro [concat $synth_macros $synth_blackboxes] {
  puts $file "macro $macro [count t:$macro]"
}

# Write the unit counts
proc lookup {counts path} {
  return [expr {[dict exists $counts $path] ? [dict get $counts $path] : 0}]
}

puts $file ""
puts $file "units mapped one by one, $hier_cells cells"
puts $file [format "%-40s %-20s %7s %6s %7s %6s %6s" instance module cells share own flops macros]
foreach path [lsort -dictionary [dict keys $unit_paths]] {
  set total_cells 0
  set total_flops 0
  set total_macros 0
  foreach other [dict keys $unit_paths] {
    if {$path eq "" || $other eq $path || [string first $path. $other] == 0} {
      incr total_cells [lookup $unit_cells $other]
      incr total_flops [lookup $unit_flops $other]
      incr total_macros [lookup $unit_macros $other]
    }
  }
  set name [expr {$path eq "" ? $level : $path}]
  set share [expr {100.0 * $total_cells / max($hier_cells, 1)}]
  puts $file [format "%-40s %-20s %7d %5.1f%% %7d %6d %6d" $name [dict get $unit_paths $path] \
    $total_cells $share [lookup $unit_cells $path] $total_flops $total_macros]
}
close $file
puts "synth: $level has $cells cells and $flops flops"
