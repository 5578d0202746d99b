# Post-route patch stage
# Edits on the repaired, routed layout by the rules in the level's patch settings: clock
# cells out of the rail stubs beside the register-file halos, port nets onto the top
# layers, and a buffer of its own for each register on a long branch net. Only the nets that these
# edits touch lose their wires and are routed again; every other wire stays. The nets
# of moved cells keep their global routes, with guides added to the pins' new places,
# so that the clock tree keeps the shape that its balance was timed on. Setup and hold
# are then read on the extracted wires and mended by flavor swaps, which keep every wire.

source flow/settings/route_$::env(LEVEL).tcl
source flow/settings/final_$::env(LEVEL).tcl
source flow/settings/patch_$::env(LEVEL).tcl

# Run this script in a session of its own, with one variable set
proc run_session {variable value} {
  set ::env($variable) $value
  exec [ord::get_exe_path] -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  unset ::env($variable)
}

# An extraction session writes the parasitics of the patched wires.
if {[info exists ::env(PATCH_EXTRACT)]} {
  set design_input 6_patch.odb
  source [file dirname [info script]]/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_2_patch.spef
  file delete -force $level.totCap
  exit
}

# A reference session writes the constraints as a session of the slow corner alone
# reads them, with the port reference pins that it chooses (as at the repair stage).
if {[info exists ::env(PATCH_REFERENCE)]} {
  set corners [lindex $repair_corners 0]
  set design_input 6_patch.odb
  source [file dirname [info script]]/common.tcl
  read_spef $build_dir/6_2_patch.spef
  set ::clock_tree_built 1
  read_checked_sdc constraints/$level/flow.sdc
  write_sdc -no_timestamp $build_dir/6_2_patch_reference.sdc
  exit
}

# A swap session reads the patched wires on every repair corner and mends setup, slew and
# hold by flavor swaps, with the repair stage's margins; it keeps every wire.
if {[info exists ::env(PATCH_SWAP)]} {
  set corners $eco_corners
  set design_input 6_patch.odb
  suppress_message STA 1111
  source [file dirname [info script]]/common.tcl
  source [file dirname [info script]]/eco_cells.tcl
  set ::clock_tree_built 1
  set record [open $build_dir/6_2_patch_reference.sdc]
  set text [read $record]
  close $record
  set ::port_reference_pins [dict create]
  foreach {match clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set ::port_reference_pins $clock $pin
  }
  if {[dict size $::port_reference_pins] == 0} {
    puts "FAIL $level patch: no port reference pin in 6_2_patch_reference.sdc"
    exit 1
  }
  puts "patch: port reference pins $::port_reference_pins"
  if {[info exists eco_partition_setup_guard]} {
    set ::partition_setup_guard $eco_partition_setup_guard
  }
  read_checked_sdc constraints/$level/flow.sdc
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_2_patch.spef
  }
  file delete $build_dir/6_2_patch.spef
  puts "patch: timing of the patched wires"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  swap_late_cells $eco_swap_passes $eco_setup_margin
  swap_slow_edges $eco_swap_passes

  # A hold swap may not take setup below its margin, nor below where it stands when that
  # is under the margin: with the repair stage's rule alone, the post-route session of
  # run sig-12 refused every hold swap at -0.6 ps of setup (with the partition guard).
  slow_early_cells $eco_swap_passes [expr {min($eco_setup_margin, [worst_slack -max])}] \
    $eco_post_route_hold_margin
  puts "patch: timing after the swaps"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  write_db $build_dir/6_patch.odb
  exit
}

set design_input 6_eco.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/clock_tools.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set touched [dict create]
set top_layer [expr {[info exists global_route_ceiling_layer] ? $global_route_ceiling_layer : $max_routing_layer}]
lassign [split $patch_port_layers -] port_low port_high

# Mark a net to be routed again
proc touch_net {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# Wire length of a net on each routing layer, in um
proc layer_lengths {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + (abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu)}]
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  rename $decoder ""
  return $lengths
}

# 1. Clock cells out of the rail stubs
# The core's M5 straps of VDD that run the core's height feed the rails. For each
# register-file halo, the stub on each side runs from the nearest such strap to the halo.
set core_height [expr {[[$block getCoreArea] dy]}]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > 0.9 * $core_height} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
if {[llength $straps] < 2} {
  puts "FAIL $level patch: no core M5 straps of VDD found"
  exit 1
}
set reach [expr {round($patch_rail_reach * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set stubs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set west ""
  set east ""
  foreach x $straps {
    if {$x <= $left} {
      set west $x
    }
    if {$x >= $right && $east eq ""} {
      set east $x
    }
  }
  # Where two halos abut, a stub also runs under the neighbour's halo, where no cell stands.
  if {$west ne "" && $left - $west > $reach} {
    lappend stubs [list $west -1 [expr {$west + $reach}] $left $y0 $y1]
  }
  if {$east ne "" && $east - $right > $reach} {
    lappend stubs [list $east 1 $right [expr {$east - $reach}] $y0 $y1]
  }
}
puts "patch: [llength $straps] core M5 straps of VDD, [llength $stubs] rail stubs longer than $patch_rail_reach um"

# A cell whose output drives a clock net
proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Clock cells: cells other than registers whose output drives a clock net
proc clock_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] eq "NULL" && [drives_clock_net $inst]}]
}

# A cell lies beyond reach when any part of it stands in a stub's far part. The strap
# is returned with the direction away from the halo, -1 or 1 in x.
proc beyond_reach {inst} {
  global stubs
  set box [$inst getBBox]
  foreach stub $stubs {
    lassign $stub strap direction x0 x1 y0 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return [list $strap $direction]
    }
  }
  return ""
}

set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![clock_cell $inst]} {
    continue
  }
  set found [beyond_reach $inst]
  if {$found eq ""} {
    continue
  }
  lassign $found strap direction
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  puts [format "patch: clock cell %s (%s) at %.3f %.3f um, %.2f um from the strap at %.3f um" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {max(abs($x - $strap), abs($x + $width - $strap)) / double($dbu)}] [expr {$strap / double($dbu)}]]
  lappend moved [list $inst [expr {$strap - $width / 2}] $y $direction]
}
puts "patch: [llength $moved] clock cells to move to their straps"

# 2. A buffer of its own for each register on a long branch net: a register (a cell
# with a clock pin whose outputs drive no clock net) whose clock net also drives clock
# buffers, and whose pins span more than patch_branch_span um (half perimeter)
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set sink_registers {}
set branch_limit [expr {round($patch_branch_span * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[clock_cell $inst]} {
      incr buffers
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![drives_clock_net $inst]} {
      lappend registers [$inst getName]
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set span [pin_span $net]
  if {$span <= $branch_limit} {
    puts [format "patch: %s on %s, beside %d clock buffers, left: the net spans %.1f um" \
      [join $registers] [$net getName] $buffers [expr {$span / double($dbu)}]]
    continue
  }
  foreach name $registers {
    puts [format "patch: %s is clocked from %s, beside %d clock buffers, over %.1f um" \
      $name [$net getName] $buffers [expr {$span / double($dbu)}]]
    lappend sink_registers $name
  }
}
puts "patch: [llength $sink_registers] registers on long branch nets"
if {[[ord::get_db] findMaster $patch_sink_buffer] eq "NULL"} {
  puts "FAIL $level patch: no master $patch_sink_buffer"
  exit 1
}

# 3. Port nets that run on the lower layers
# The ports taken are those whose pins stand above the partitions, beyond their north
# edge, and whose cells stand below the upper partitions: their nets cross the upper
# partitions, or the channels between them, to the spine.
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $part_boxes] == 0} {
  puts "FAIL $level patch: no partition $partition_master"
  exit 1
}
set part_x0 [tcl::mathfunc::min {*}[lmap box $part_boxes {lindex $box 0}]]
set part_x1 [tcl::mathfunc::max {*}[lmap box $part_boxes {lindex $box 2}]]
set part_y1 [tcl::mathfunc::max {*}[lmap box $part_boxes {lindex $box 3}]]
set part_y0 [tcl::mathfunc::min {*}[lmap box $part_boxes {expr {[lindex $box 3] == $part_y1 ? [lindex $box 1] : $part_y1}}]]

# A net all of whose cells stand below the upper partitions
proc below_partitions {net y} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] yMax] > $y} {
      return 0
    }
  }
  return [expr {[llength [$net getITerms]] > 0}]
}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$box xMax] < $part_x0 || [$box xMin] > $part_x1
      || [$box yMin] < $part_y1 || ![below_partitions $net $part_y0]} {
    continue
  }
  set lower 0.0
  set lengths [layer_lengths $net]
  dict for {layer length} $lengths {
    if {[[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer $port_low] getRoutingLevel]} {
      set lower [expr {$lower + $length}]
    }
  }
  if {$lower > $patch_port_lower_length} {
    puts [format "patch: port net %s runs %.1f um below %s: %s" [$net getName] $lower \
      $port_low [dict map {layer length} $lengths {format %.1f $length}]]
    lappend port_nets $net
  }
}
puts "patch: [llength $port_nets] port nets to route on $patch_port_layers"

if {[info exists ::env(PATCH_STOP)] && $::env(PATCH_STOP) eq "select"} {
  puts "patch: stopped after the selection, as PATCH_STOP asks"
  exit
}

# Guides of the port nets on the top layer pair
# The global router's incremental round routes only nets whose pins change (in a trial
# on run sig-12's layout it kept the old guides of a port net whose wires were
# destroyed, or whose cell pin was connected again), so these nets get their guides
# drawn, in the router's gcells: the top layer of the pair in the pin's column down to
# the cell's row, the lower layer along that row to the cell's column, and a stack of
# vias to the cell's pin there.
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set die [$block getDieArea]

# The gcell around a point
proc gcell_box {x y} {
  global gcell_x gcell_y die
  set box {}
  foreach point [list $x $y] grid [list $gcell_x $gcell_y] end [list [$die xMax] [$die yMax]] {
    set index [expr {[lsearch -integer -bisect $grid $point]}]
    set index [expr {max($index, 0)}]
    set low [lindex $grid $index]
    set high [expr {$index + 1 < [llength $grid] ? [lindex $grid [expr {$index + 1}]] : $end}]
    lappend box $low $high
  }
  lassign $box x0 x1 y0 y1
  return [list $x0 $y0 $x1 $y1]
}

proc add_guide {net layer via_layer box {term 0}} {
  global tech
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

proc routing_layer {level} {
  global tech
  return [[$tech findRoutingLayer $level] getName]
}

proc draw_port_guides {net low high} {
  global tech level
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1} {
    puts "FAIL $level patch: port net [$net getName] has [llength $bterms] ports and [llength $iterms] cell pins, not one of each"
    exit 1
  }
  set bterm [lindex $bterms 0]
  set pin_box [$bterm getBBox]
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
    }
  }
  set cell_box [[lindex $iterms 0] getBBox]
  lassign [gcell_box [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] px0 py0 px1 py1
  lassign [gcell_box [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}] [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]] cx0 cy0 cx1 cy1
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
  if {$pin_level > $high_level} {
    puts "FAIL $level patch: port [$bterm getName] stands on $pin_layer, above $high"
    exit 1
  }
  $net clearGuides

  # At the pin: its layer, and vias up to the top layer
  add_guide $net $pin_layer $pin_layer [list $px0 $py0 $px1 $py1] 1
  for {set l $pin_level} {$l < $high_level} {incr l} {
    add_guide $net [routing_layer $l] [routing_layer [expr {$l + 1}]] [list $px0 $py0 $px1 $py1]
  }
  # The top layer in the pin's column, to the cell's row
  add_guide $net $high $high [list $px0 [expr {min($py0, $cy0)}] $px1 [expr {max($py1, $cy1)}]]
  add_guide $net $low $high [list $px0 $cy0 $px1 $cy1]
  # The lower layer along the cell's row, to the cell's column
  add_guide $net $low $low [list [expr {min($px0, $cx0)}] $cy0 [expr {max($px1, $cx1)}] $cy1]
  # Vias down to the cell's pin
  for {set l [expr {$low_level - 1}]} {$l >= 1} {incr l -1} {
    add_guide $net [routing_layer $l] [routing_layer [expr {$l + 1}]] [list $cx0 $cy0 $cx1 $cy1] [expr {$l == 1}]
  }
}

# Move the clock cells and buffer the sinks
# No global router round runs here: in run sig-13 it routed the moved cells' nets anew,
# and the new route of net13040, a 16-load clock net, gave one branch 32 ps more wire
# delay at FF, which broke hold behind the gates that it clocks. The nets keep their
# guides instead, and each pin that moved or is new gets guides that bridge it to the
# net's nearest old pin (see bridge_pins below).
set new_cells {}
foreach item $moved {
  lassign $item inst x y
  $inst setLocation $x $y
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
foreach name $sink_registers {
  set iterm [[$block findInst $name] findITerm CLK]
  touch_net [$iterm getNet]
  set buffer [lindex [feed_through_buffers $iterm 1 [[ord::get_db] findMaster $patch_sink_buffer] patch] 0]
  puts "patch: $name now clocked through [$buffer getName]"
  lappend new_cells $buffer
  foreach item [$buffer getITerms] {
    touch_net [$item getNet]
  }
}

# Legalize the moved and new cells, with every other cell locked. A cell that the
# legalizer leaves beyond reach, where the strap's rows are full, is aimed 1 um
# farther from the halo in the next round.
proc legalize {cells} {
  global block detail_max_displacement level
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    puts "FAIL $level patch placement: $message"
    exit 1
  }
}
legalize $new_cells
set round 1
while 1 {
  set still {}
  foreach item $moved {
    lassign $item inst x y direction
    if {[beyond_reach $inst] ne ""} {
      lappend still $inst
      $inst setLocation [expr {$x + $direction * $round * $dbu}] $y
    }
  }
  if {[llength $still] == 0} {
    break
  }
  if {$round > $patch_move_rounds} {
    puts "FAIL $level patch: clock cells still beyond the rail reach after legalizing: [lmap inst $still {$inst getName}]"
    exit 1
  }
  puts "patch: round $round, [llength $still] clock cells again, 1 um farther from their halos"
  legalize $still
  incr round
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "patch: %s placed at %.3f %.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Guides to the moved and new pins
# Each pin of a moved or new cell gets the pin stack of the old guides (layers 1 to the
# one below the clock layers, the lowest connected to the pin) over the gcells of its
# box, and each layer from 2 to one above the lowest clock layer over the box that spans
# those gcells and the gcell of the net's nearest old pin. A net without guides, one that
# a sink buffer made, gets those layers over the gcells of all its pins. A net of one pin
# gets none: the router skips such a net unless it has guides, and then stops on DRT-0222
# (the first two runs of this stage, at clkbuf_leaf_0_clk/Y, a leaf buffer that the tree
# left without loads). Every pin of a touched net is then held to a guide on its own layer
# over one of its shapes, which the router requires.
set bridge_top [expr {[[$tech findLayer $min_clock_layer] getRoutingLevel] + 1}]
set stack_top [expr {[[$tech findLayer $min_clock_layer] getRoutingLevel] - 1}]
proc span {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}
proc pin_gcells {iterm} {
  set box [$iterm getBBox]
  return [span [gcell_box [$box xMin] [$box yMin]] [gcell_box [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]]
}
proc add_layers {net box} {
  global bridge_top
  for {set l 2} {$l <= $bridge_top} {incr l} {
    add_guide $net [routing_layer $l] [routing_layer [expr {min($l + 1, $bridge_top)}]] $box
  }
}
proc bridge_pins {net changed} {
  global stack_top
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 0
  }
  set pin_boxes {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $pin_boxes] == 0} {
    puts "patch: [$net getName] has no guides and gets them over all its pins"
    set box ""
    foreach iterm [$net getITerms] {
      set cells [pin_gcells $iterm]
      set box [expr {$box eq "" ? $cells : [span $box $cells]}]
    }
    add_guide $net [routing_layer 1] [routing_layer 2] $box 1
    add_layers $net $box
    return [llength [$net getITerms]]
  }
  set bridged 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ni $changed} {
      continue
    }
    set cells [pin_gcells $iterm]
    lassign $cells x0 y0
    set best ""
    foreach old $pin_boxes {
      lassign $old ox0 oy0
      set distance [expr {abs($ox0 - $x0) + abs($oy0 - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $old
        set best_distance $distance
      }
    }
    for {set l 1} {$l <= $stack_top} {incr l} {
      add_guide $net [routing_layer $l] [routing_layer [expr {$l + 1}]] $cells [expr {$l == 1}]
    }
    add_layers $net [span $cells $best]
    incr bridged
  }
  return $bridged
}

# The shapes of a pin, each as its layer and box, placed by the cell's orientation
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry isVia]} {
        continue
      }
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient ni {R0 MX MY R180}} {
        set box [$iterm getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign {0 0} x y
      }
      lappend shapes [list [[$geometry getTechLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# A pin without a guide on its layer over one of its shapes
proc unguided_pins {net} {
  set missing {}
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return $missing
  }
  foreach iterm [$net getITerms] {
    set found 0
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer x0 y0 x1 y1
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0
            && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend missing [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $missing
}

set changed [lmap inst $new_cells {$inst getName}]
set bridged 0
dict for {name net} $touched {
  incr bridged [bridge_pins $net $changed]
}
puts "patch: $bridged pins bridged to their nets' guides on [dict size $touched] nets"

# The port nets' guides
foreach net $port_nets {
  draw_port_guides $net $port_low $port_high
  touch_net $net
}
set missing {}
dict for {name net} $touched {
  lappend missing {*}[unguided_pins $net]
}
if {[llength $missing]} {
  puts "FAIL $level patch: [llength $missing] pins of the touched nets without a guide over a shape on their layer: $missing"
  exit 1
}
puts "patch: every pin of the [dict size $touched] touched nets has a guide over a shape on its layer"
if {[info exists ::env(PATCH_STOP)] && $::env(PATCH_STOP) eq "guides"} {
  foreach net [dict values $touched] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts "patch: guide of [$net getName] on [[$guide getLayer] getName] ([[$guide getViaLayer] getName])\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]"
    }
  }
  puts "patch: stopped after the guides, as PATCH_STOP asks"
  exit
}

# Every touched net loses its wires and is routed again from its new guides
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [dict size $touched] nets to route again: [dict keys $touched]"

# Route in detail, as the route stage does
pin_access
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/patch_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set total [count_router_violations $report_dir/patch_drc.rpt $report_dir/patch_violations.txt]
puts "patch: $total router violations"
check_antennas -report_file $report_dir/patch_antennas.txt
puts "patch: [llength [nets_above $max_routing_layer]] nets with wires above $max_routing_layer"
foreach net $port_nets {
  puts [format "patch: port net %s now %s" [$net getName] [dict map {layer length} [layer_lengths $net] {format %.1f $length}]]
}
if {![design_is_routed -verbose]} {
  puts "FAIL $level patch: some nets are not routed"
  exit 1
}
if {$total > 0} {
  puts "FAIL $level patch: $total router violations, see patch_drc.rpt"
  exit 1
}
write_db $build_dir/6_patch.odb

# Read setup and hold on the extracted wires, and mend them by flavor swaps
run_session PATCH_EXTRACT 1
run_session PATCH_REFERENCE 1
run_session PATCH_SWAP 1
