set block [ord::get_db_block]
set die [$block getDieArea]

# a buffer of the clock structure, placed and connected by hand
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# the central tap sits in the middle of the north band, above the remap; the divider and the
# test clock mux are placed there, so that clk_dram starts where clk_core is distributed
set tap_x [microns [$die xCenter]]
set tap_y [expr {[microns [$die yMax]] - $core_margin - $north_band_height / 2.0}]
set tap_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock.* [$inst getName]]} {
    $inst setLocation [dbu $tap_x] [dbu $tap_y]
    $inst setPlacementStatus PLACED
    lappend tap_cells $inst
  }
}

# trunk of the top's own buffers from clk_core at the west end to the tap: up from the port
# into the north band, then east along it, a buffer every trunk_spacing um
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing 60.0
set port [$block findBTerm clk_core]
set loads [$port getNet]
set port_x [microns [[$port getBBox] xMax]]
set port_y [microns [[$port getBBox] yCenter]]
set rise [expr {abs($tap_y - $port_y)}]
set length [expr {$rise + $tap_x - $port_x}]
set count [expr {int(ceil($length / $trunk_spacing))}]
set net [odb::dbNet_create $block clk_core_port]
$port disconnect
$port connect $net
for {set i 0} {$i < $count} {incr i} {
  set distance [expr {1.0 + ($i + 1) * ($length - 1.0) / $count}]
  if {$distance <= $rise} {
    set x [expr {$port_x + 1.0}]
    set y [expr {$port_y + ($tap_y > $port_y ? $distance : -$distance)}]
  } else {
    set x [expr {$port_x + 1.0 + $distance - $rise}]
    set y $tap_y
  }
  if {$i == 0} {
    set x [expr {$port_x + 1.0}]
    set y $port_y
  }
  set net [output_net [clock_buffer clk_core_trunk_$i $trunk_buffer $net $x $y]]
}
set trunk_end $net

# at the tap the trunk feeds the partitions' spines directly, and the divider's clock gate and
# test clock mux through a few delay buffers. the divider's registers join the top's other
# registers, which are collected here and hung below the partitions' spines further down. clocked
# at the gate, they stood 815 ps ahead of every other register, on the reset and scan port paths;
# the delay gives their enable path into the gate 150 ps more than the 100 ps that it had when
# the gate stayed on the trunk
set divider_clock $trunk_end
set divider_delay {}
for {set i 0} {$i < 6} {incr i} {
  set buffer [clock_buffer clk_core_divider_$i BUFx8_ASAP7_75t_L $divider_clock $tap_x [expr {$tap_y + 1.08}]]
  lappend divider_delay $buffer
  set divider_clock [output_net $buffer]
}
# the partitions' clk_core pins are left for their spines below. on the first routed layout they
# were collected with the top's registers and hung on the local roots' trees, which left the
# spines' last stages driving nothing and made every local root look like a partition's branch to
# the balancer, so that it delayed each subtree by a chain of its own (up to 18 buffers) instead of
# the root as a whole
set core_loads {}
foreach load [$loads getITerms] {
  set inst [$load getInst]
  $load disconnect
  if {[[$inst getMaster] isBlock]} continue
  if {[string match u_clock.* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $load connect $divider_clock
  } else {
    lappend core_loads $load
  }
}
odb::dbNet_destroy $loads

# clk_dram leaves the test clock mux for the partitions' spines; the top's clk_dram registers
# are collected likewise
set dram_root [[[$block findInst u_remap] findITerm clk_dram] getNet]
set dram_loads {}
foreach load [$dram_root getITerms] {
  set inst [$load getInst]
  if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} continue
  $load disconnect
  lappend dram_loads $load
}

# each partition's clk_core and clk_dram pins are driven by twin chains of buffers that run
# from the tap along the north band to a point above the pins, so that both clocks reach a
# partition over the same wires; every chain has as many stages as the farthest needs
set spine_buffer BUFx12_ASAP7_75t_L
set spine_spacing 60.0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [[$inst findITerm clk_core] getAvgXY] found x y
  set farthest [expr {max($farthest, abs([microns $x] - $tap_x))}]
}
set stages [expr {int(ceil($farthest / $spine_spacing))}]
set spines {}
set spine_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock {clk_core clk_dram} root [list $trunk_end $dram_root] offset {3.24 4.32} {
    set pin [$inst findITerm $clock]
    lassign [$pin getAvgXY] found x y
    set net $root
    $pin disconnect
    dict set spine_ends [$inst getName] $clock $root
    for {set i 0} {$i < $stages} {incr i} {
      set position [expr {$tap_x + ([microns $x] - $tap_x) * ($i + 1) / double($stages)}]
      set buffer [clock_buffer [$inst getName]_${clock}_spine_$i $spine_buffer $net $position [expr {$tap_y - $offset}]]
      lappend spines $buffer
      set net [output_net $buffer]
      # the top's registers of this partition are fed two stages before its pin, so that their
      # local tree starts early and is only ever delayed to the partition's edge, never hastened
      if {$i == $stages - 3} {
        dict set spine_ends [$inst getName] $clock $net
      }
    }
    $pin connect $net
  }
}

# the top's registers and clock gates hang on local roots, one for each partition and clock, fed
# from the end of that partition's spine: a register takes the partition nearest to it along the
# strip. with one root at the tap, the tree to the strip's ends left the top's registers spread
# over 750 ps against the partitions' registers, and hold repair did not converge. each local tree
# spans one partition's width and is delayed at its root to the arrival at the partition's
# registers
set partition_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set partition_x [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc nearest_partition {x} {
  set best ""
  set distance 1e12
  dict for {name px} $::partition_x {
    if {abs($px - $x) < $distance} {
      set distance [expr {abs($px - $x)}]
      set best $name
    }
  }
  return $best
}
# the top's registers share as much of their clock path as they can: each clock has a root of
# the top's own at the tap, fed beside the partitions' spines, and from it one chain runs west and
# one east along the north band; a local root takes the stage nearest its partition. launch and
# capture on two local roots then part only at the chains, not at the tap's partition spines, so
# the 5% derates act on less unshared path
set local_roots {}
set top_roots {}
set top_chain_buffers {}
foreach clock {clk_core clk_dram} clock_loads [list $core_loads $dram_loads] offset {5.40 6.48} source [list $trunk_end $dram_root] {
  set groups {}
  foreach load $clock_loads {
    lassign [$load getAvgXY] found x y
    dict lappend groups [nearest_partition [microns $x]] $load
  }
  set top_root [clock_buffer top_${clock}_root BUFx12_ASAP7_75t_L $source $tap_x [expr {$tap_y - $offset}]]
  lappend top_roots $top_root
  # stage nets of the west and east chains, stage 0 being the top root's output
  set chain_nets [dict create west [list [output_net $top_root]] east [list [output_net $top_root]]]
  dict for {name group} $groups {
    set x [dict get $partition_x $name]
    set side [expr {$x < $tap_x ? "west" : "east"}]
    set stage [expr {int(round(abs($x - $tap_x) / $spine_spacing))}]
    set nets [dict get $chain_nets $side]
    while {[llength $nets] <= $stage} {
      set i [llength $nets]
      set position [expr {$side eq "west" ? $tap_x - $i * $spine_spacing : $tap_x + $i * $spine_spacing}]
      set buffer [clock_buffer top_${clock}_${side}_$i $spine_buffer [lindex $nets end] $position [expr {$tap_y - $offset}]]
      lappend top_chain_buffers $buffer
      lappend nets [output_net $buffer]
    }
    dict set chain_nets $side $nets
    set root [clock_buffer ${name}_${clock}_local BUFx12_ASAP7_75t_L [lindex $nets $stage] $x [expr {$tap_y - $offset - 1.08}]]
    foreach load $group {
      $load connect [output_net $root]
    }
    lappend local_roots $root
    puts [format "clock: %d %s loads of the top on the local root of %s, stage %d of the %s chain" [llength $group] $clock $name $stage $side]
  }
}

# forwarded clocks are driven from the net that clocks their partition, through a buffer beside
# the partition's pin and one beside the port; synthesis' buffers on them are removed
set forwarded {clk_dram_ch0 u_lane0 clk_dram_ch1 u_lane1 clk_dram_ch2 u_lane2 clk_dram_ch3 u_lane3 clk_dram_rm u_remap}
foreach {name partition} $forwarded {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  if {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
  set pin [[$block findInst $partition] findITerm clk_dram]
  lassign [$pin getAvgXY] found x y
  set near [clock_buffer ${name}_buffer_0 BUFx12_ASAP7_75t_L [$pin getNet] [microns $x] [expr {[microns $y] + 2.16}]]
  set port_x [microns [[$bterm getBBox] xCenter]]
  set far [clock_buffer ${name}_buffer_1 BUFx12_ASAP7_75t_L [output_net $near] $port_x 2.16]
  $bterm connect [output_net $far]
}
global_connect
detailed_placement

# the hand-placed structure stays where it is while the tree is built, so that the builder
# neither moves nor clones the divider's gate and mux
set hand_placed [concat $tap_cells $divider_delay $spines $top_roots $top_chain_buffers $local_roots]
foreach inst $hand_placed {
  $inst setPlacementStatus FIRM
}
puts [format "clock: tap at %.1f %.1f um, trunk of %d %s over %.1f um, partition spines of %d %s" \
  $tap_x $tap_y $count $trunk_buffer $length $stages $spine_buffer]

# trees below the local roots and every clock gate; a net left out of the list gets no
# tree, and the trunk and spines are not in it
set names {}
foreach root $local_roots {
  lappend names [[output_net $root] getName]
}
foreach inst [instances_of ICG*] {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 2} {
    lappend names [$gated getName]
  }
}
clock_tree_synthesis -clk_nets [join [lsort -unique $names]] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
# long wires are split with LVT buffers, the flavour of the whole tree
set other_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_buffers
repair_clock_nets -max_wire_length 60
unset_dont_use $other_buffers
foreach inst $hand_placed {
  $inst setPlacementStatus PLACED
}

# evening out after the tree: the partitions' pins to the latest of them, then the top's
# registers to the partitions' registers, in steps of about one buffer
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 22
set balance_percentile 50

# repair margins after the tree
set setup_margin 10
set hold_margin 5
