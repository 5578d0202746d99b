# Counts of the routed layout, shared by the route and post-route repair stages

# Find the nets with wires above the top signal layer
proc nets_above {max_layer} {
  set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $max_level} {
        lappend nets $net
        break
      }
    }
    rename $decoder ""
  }
  return $nets
}

# Count the detailed router's violations by type into a table, and return the total
proc count_router_violations {drc_report table_file} {
  set violations [dict create]
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[regexp {violation type:\s*(.+)$} $line -> type]} {
        dict incr violations [string trim $type]
      }
    }
    close $file
  }
  set total 0
  set file [open $table_file w]
  dict for {type count} $violations {
    puts $file [format "%-40s %d" $type $count]
    incr total $count
  }
  puts $file [format "%-40s %d" total $total]
  close $file
  return $total
}
