# Layer count of the routed wires, shared by the route and post-route repair stages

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
