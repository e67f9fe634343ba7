source flow/lib/flow.tcl

# M7 capacity and use by region, from the global router's own gcell grid. the grid holds each
# gcell's tracks and its usage with the blocked tracks counted in, so a first route without signal
# nets gives the blockage alone. PARTITIONS=block routes with the partitions left as blocks
read_db $::env(DB)
read_timing SS
set_dont_use $dont_use
read_constraints func
source $platform/setRC.tcl
set block [ord::get_db_block]
set partitions_as_blocks [expr {[info exists ::env(PARTITIONS)] && $::env(PARTITIONS) eq "block"}]
set layer_names [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M7"}]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
pin_access
source flow/clp_top/grt.tcl
proc route_once {args} {
  global partitions_as_blocks
  if {$partitions_as_blocks} {
    global_route {*}$args
  } else {
    global_route_top {*}$args
  }
}

# regions: each partition, the channels and ends, the north and south bands
set die [$block getDieArea]
set row_bottom [dbu [expr {$core_margin + $south_band_height}]]
set row_top [expr {[$die yMax] - [dbu [expr {$core_margin + $north_band_height}]]}]
set regions {}
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  lappend regions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend regions north [list [$die xMin] $row_top [$die xMax] [$die yMax]]
lappend regions south [list [$die xMin] [$die yMin] [$die xMax] $row_bottom]
proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return channels
}

proc gcell_sums {layer_names} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  array set sums {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set region [region_of [expr {[lindex $xs $i] + $step / 2}] [expr {[lindex $ys $j] + $step / 2}]]
      if {![info exists sums($region,gcells)]} {
        set sums($region,gcells) 0
        foreach name $layer_names {
          set sums($region,$name,tracks) 0.0
          set sums($region,$name,usage) 0.0
        }
      }
      incr sums($region,gcells)
      foreach name $layer_names {
        set layer [[ord::get_db_tech] findLayer $name]
        set sums($region,$name,tracks) [expr {$sums($region,$name,tracks) + [$grid getCapacity $layer $i $j]}]
        set sums($region,$name,usage) [expr {$sums($region,$name,usage) + [$grid getUsage $layer $i $j]}]
      }
    }
  }
  return [array get sums]
}

# blockage alone
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setSpecial
    lappend signal_nets $net
  }
}
route_once -congestion_iterations 0 -allow_congestion
set empty [gcell_sums $layer_names]
foreach net $signal_nets {
  $net clearSpecial
}

# the placement gate's route
route_once -congestion_iterations 15 -allow_congestion -verbose
set routed [gcell_sums $layer_names]

set file [open $out/grt_capacity.rpt w]
puts $file [format "%-6s %-9s %8s %10s %10s %10s %10s %8s" layer region gcells tracks blocked free wires "use %"]
foreach name $layer_names {
  foreach region [concat $partition_order channels north south] {
    set gcells [dict get $empty $region,gcells]
    set tracks [expr {[dict get $empty $region,$name,tracks] / double($gcells)}]
    set blocked [expr {[dict get $empty $region,$name,usage] / double($gcells)}]
    set wires [expr {([dict get $routed $region,$name,usage] - [dict get $empty $region,$name,usage]) / double($gcells)}]
    set free [expr {$tracks - $blocked}]
    puts $file [format "%-6s %-9s %8d %10.2f %10.2f %10.2f %10.2f %8.1f" $name $region $gcells $tracks \
      $blocked $free $wires [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}]]
  }
}
close $file

# what the detailed router has: the M7 tracks over each partition that keep the wide-wire spacing
# to every supply shape on M7 over it: straps, spines and the M6 to M7 vias, taken by their boxes
set tech_layer [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $tech_layer]
set half_width [expr {[$tech_layer getWidth] / 2}]
set wide_spacing [dbu 0.072]
set file [open $out/grt_capacity.rpt a]
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getTopLayer] eq $tech_layer} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[$sbox getTechLayer] eq $tech_layer} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  set over {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x1 > [$box xMin] - [dbu 1.0] && $x0 < [$box xMax] + [dbu 1.0] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
      lappend over $shape
    }
  }
  set tracks 0
  set clear 0
  foreach x [$track_grid getGridX] {
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    incr tracks
    set free 1
    foreach shape $over {
      lassign $shape x0 y0 x1 y1
      if {$x + $half_width + $wide_spacing > $x0 && $x - $half_width - $wide_spacing < $x1} {
        set free 0
        break
      }
    }
    incr clear $free
  }
  puts $file [format "M7 tracks over %s: %d, %d clear of the supply shapes (%.1f%% taken)" $name $tracks $clear \
    [expr {100.0 * ($tracks - $clear) / $tracks}]]
}
close $file
puts [exec cat $out/grt_capacity.rpt]
