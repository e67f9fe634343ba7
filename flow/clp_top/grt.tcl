# layers: signals from M2 to M7, the clock tree from M4. the global router blocks the layer just
# above a macro's top obstruction when that layer is the top routing layer, which shut M7 over the
# partitions and sent every north-to-south wire through the channels. it is given M8 with no
# capacity, so M7 stays open over the partitions, and the detailed router stops at M7
set_routing_layers -signal $min_layer-M8 -clock M4-$max_layer
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.10 M5 0.15 M6 0.10 M7 0.10 M8 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the partitions are closed on M2 to M6 over their whole box. their obstructions already close
# them to this router, although its resource report counts only the layer adjustments (12% of M6),
# and the adjustment keeps them closed whatever obstructions a partition's abstract brings
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# for a block the router halves the capacity of the layer just above the block's top obstruction
# over its whole box: M7 over the partitions, whose abstracts stop at M6, kept 4 of its 9 tracks a
# gcell before the strap and layer adjustments. the partitions bring nothing on M7, so they are
# routed over as plain obstructions, of class CORE for the call only. M2 to M6 stay closed by
# their obstructions and the adjustment above, and every other tool sees them as blocks
proc global_route_top {args} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && $master ni $masters} {
      lappend masters $master
    }
  }
  foreach master $masters {
    $master setType CORE
  }
  catch {uplevel 1 [list global_route {*}$args]} result options
  foreach master $masters {
    $master setType BLOCK
  }
  return -options $options $result
}
