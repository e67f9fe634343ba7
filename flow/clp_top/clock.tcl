source flow/clp_top/clusters.tcl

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

# clusters, found on the placed netlist before any clock wire changes
set registers {}
set gates {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  } elseif {[is_clock_gate $inst] && ![string match u_clock.* [$inst getName]]} {
    lappend gates $inst
  }
}
set clusters [register_clusters $registers]

# a gate whose registers span more than gate_span is split into a gate for each part, and a gate
# never serves two clusters. a part holds at most gate_registers: the read hub's response gate
# kept 256 registers in one part, whose tree took its clock 262 ps ahead of the registers, and
# its enable, from hr_ready, missed setup by 70 ps
set gate_span 100.0
set gate_registers 64
set gate_clusters [split_clock_gates $gates $clusters $gate_span $gate_registers]
dict for {gate cluster} $gate_clusters {
  dict set clusters $gate $cluster
  if {[lsearch -exact $kept $gate] < 0} {
    lappend kept $gate
  }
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

# the divider's clock gate and test clock mux take the trunk's end, and the divider's register,
# which drives the gate's enable, gets a branch of its own that runs divider_lead ahead of the
# top's other registers. the gate stands a clk_dram spine and a lane's insertion delay ahead of
# the registers, so that at their arrival the enable missed the gate by 50 ps at the slow corner.
# a delay in front of the gate, as on the second layout, moved the registers by as much
set divider_lead 150.0
set divider {}
foreach inst $tap_cells {
  if {[is_clock_gate $inst]} {
    foreach start [get_fanin -to [get_pins [[$inst findITerm ENA] getName /]] -startpoints_only -flat] {
      set iterm [lindex [sta::sta_to_db_pin $start] 0]
      if {$iterm ne "" && $iterm ne "NULL" && [is_register [$iterm getInst]]} {
        lappend divider [$iterm getInst]
      }
    }
  }
}

# the top's clk_core loads are taken off the port's net; the partitions' pins are left for their
# spines below
set core_loads {}
foreach load [$loads getITerms] {
  set inst [$load getInst]
  $load disconnect
  if {[[$inst getMaster] isBlock]} continue
  if {[string match u_clock.* [$inst getName]] && ![is_register $inst]} {
    $load connect $trunk_end
  } else {
    lappend core_loads $load
  }
}
odb::dbNet_destroy $loads

# clk_dram leaves the test clock mux for the partitions' spines; the top's clk_dram loads are
# collected likewise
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
set spine_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock {clk_core clk_dram} root [list $trunk_end $dram_root] offset {3.24 4.32} {
    set pin [$inst findITerm $clock]
    lassign [$pin getAvgXY] found x y
    set net $root
    set nets [list $net]
    $pin disconnect
    for {set i 0} {$i < $stages} {incr i} {
      set position [expr {$tap_x + ([microns $x] - $tap_x) * ($i + 1) / double($stages)}]
      set buffer [clock_buffer [$inst getName]_${clock}_spine_$i $spine_buffer $net $position [expr {$tap_y - $offset}]]
      lappend spines $buffer
      set net [output_net $buffer]
      lappend nets $net
    }
    $pin connect $net
    dict set spine_nets [$inst getName] $clock $nets
  }
}

# the clusters that work with one partition share a root for each clock, on the last stage of
# the partition's spine that lies within half a stage of their centre along the strip. below the
# root stand the clusters' branches: their clock gates, and a buffer for each part of a cluster's
# free registers no wider than gate_span. after the tree is built every branch is delayed at its
# entry to the latest branch below the root, and the root as a whole to the partition's registers
set cluster_loads {}
foreach clock {clk_core clk_dram} clock_loads [list $core_loads $dram_loads] {
  foreach load $clock_loads {
    set inst [$load getInst]
    if {![is_register $inst] && ![is_clock_gate $inst]} continue
    set cluster [expr {[dict exists $clusters $inst] ? [dict get $clusters $inst] : "centre"}]
    dict lappend cluster_loads [list $cluster $clock] $load
  }
}
set root_loads {}
dict for {key group} $cluster_loads {
  lassign $key cluster clock
  dict lappend root_loads [list [dict get $cluster_partitions $cluster] $clock] {*}$group
}
set cluster_roots {}
set roots {}
dict for {key group} $root_loads {
  lassign $key partition clock
  lassign [pins_centre $group] centre_x centre_y
  set stages_x {}
  foreach net [lrange [dict get $spine_nets $partition $clock] 1 end] {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend stages_x $net [microns [lindex [[$pin getInst] getLocation] 0]]
      }
    }
  }
  set nearest [tcl::mathfunc::min {*}[lmap {net x} $stages_x {expr {abs($x - [microns $centre_x])}}]]
  foreach {net x} $stages_x {
    if {abs($x - [microns $centre_x]) <= $nearest + $spine_spacing / 2} {
      set feed $net
      set feed_x $x
    }
  }
  set offset [expr {$clock eq "clk_core" ? 5.40 : 6.48}]
  set root [clock_buffer ${partition}_${clock}_root BUFx12_ASAP7_75t_L $feed $feed_x [expr {$tap_y - $offset}]]
  lappend cluster_roots $root
  dict set roots $partition $clock $root
}

set branch_buffers {}
dict for {key group} $cluster_loads {
  lassign $key cluster clock
  set partition [dict get $cluster_partitions $cluster]
  set root [dict get $roots $partition $clock]
  set free {}
  foreach load $group {
    if {[is_clock_gate [$load getInst]]} {
      $load connect [output_net $root]
    } else {
      lappend free $load
    }
  }
  set parts [gate_parts [lmap load $free {expr {[$load getInst] in $divider ? [continue] : $load}}] $gate_span $gate_registers]
  set names {}
  for {set index 0} {$index < [llength $parts]} {incr index} {
    lappend names $index
  }
  set kept_free [lmap load $free {expr {[$load getInst] in $divider ? $load : [continue]}}]
  if {[llength $kept_free]} {
    lappend parts $kept_free
    lappend names divider
  }
  foreach part $parts index $names {
    lassign [pins_centre $part] x y
    set buffer [clock_buffer ${cluster}_${clock}_branch_$index BUFx4_ASAP7_75t_L [output_net $root] [microns $x] [microns $y]]
    foreach load $part {
      $load connect [output_net $buffer]
    }
    lappend branch_buffers $buffer
  }
  puts [format "clock: cluster %s, %d %s loads in %d free parts and %d gates, on %s" \
    $cluster [llength $group] $clock [llength $parts] [expr {[llength $group] - [llength $free]}] [$root getName]]
}

# below each root the branches stand in regions of one band and region_width along the strip,
# each behind a buffer of its own, so that neighbouring branches part only at their region's
# buffer. below one root the builder's tree parted a write hub's line registers from the
# registers that feed them at its first level, since their two gates stood on either side of its
# first cut, and those paths missed hold at the fast corner by up to 24 ps
set region_width 100.0
set region_buffers {}
set row [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0] getBBox]
foreach root $cluster_roots {
  set regions {}
  foreach pin [[output_net $root] getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [$pin getAvgXY] found x y
    set band [expr {2 * $y > [$row yMin] + [$row yMax] ? "north" : "south"}]
    dict lappend regions [list $band [expr {int([microns $x] / $region_width)}]] $pin
  }
  dict for {region pins} $regions {
    lassign $region band tile
    lassign [pins_centre $pins] x y
    set buffer [clock_buffer [$root getName]_${band}_$tile BUFx12_ASAP7_75t_L [output_net $root] [microns $x] [microns $y]]
    foreach pin $pins {
      $pin disconnect
      $pin connect [output_net $buffer]
    }
    lappend region_buffers $buffer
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

# the hand-placed structure and the clock gates stay where they are while the tree is built
set hand_placed [concat $tap_cells $spines $cluster_roots $region_buffers $branch_buffers [dict keys $gate_clusters]]
foreach inst $hand_placed {
  $inst setPlacementStatus FIRM
}
puts [format "clock: tap at %.1f %.1f um, trunk of %d %s over %.1f um, partition spines of %d %s" \
  $tap_x $tap_y $count $trunk_buffer $length $stages $spine_buffer]

# a tree below each cluster root and below each branch. the branches are balanced
# against their cluster's other branches after the tree is built, which the builder does not do
# (150 to 300 ps apart below one root on the second layout)
set names {}
foreach root $cluster_roots {
  lappend names [[output_net $root] getName]
}
foreach gate [dict keys $gate_clusters] {
  lappend names [[[$gate findITerm GCLK] getNet] getName]
}
foreach buffer [concat $region_buffers $branch_buffers] {
  lappend names [[output_net $buffer] getName]
}
clock_tree_synthesis -clk_nets [join $names] -root_buf BUFx12_ASAP7_75t_L \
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

# delay in front of the roots after the tree, in steps of about one buffer
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 22

# repair margins after the tree
set setup_margin 10
set hold_margin 5
