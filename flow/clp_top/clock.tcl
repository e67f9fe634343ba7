set block [ord::get_db_block]
set die [$block getDieArea]

# the central tap sits in the middle of the north band, above the remap; the divider and the
# test clock mux are placed there, so that clk_dram starts where clk_core is distributed
set tap_x [microns [$die xCenter]]
set tap_y [expr {[microns [$die yMax]] - $core_margin - $band_height / 2.0}]
foreach inst [$block getInsts] {
  if {[string match u_clock.* [$inst getName]]} {
    $inst setLocation [dbu $tap_x] [dbu $tap_y]
    $inst setPlacementStatus PLACED
  }
}

# trunk of the top's own buffers from clk_core at the west end to the tap: up from the port
# into the north band, then east along it, a buffer every trunk_spacing um
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing 90.0
set port [$block findBTerm clk_core]
set source [$port getNet]
set tap [odb::dbNet_create $block clk_core_tap]
$tap setSigType CLOCK
foreach load [$source getITerms] {
  $load disconnect
  $load connect $tap
}
set port_x [microns [[$port getBBox] xMax]]
set port_y [microns [[$port getBBox] yCenter]]
set rise [expr {abs($tap_y - $port_y)}]
set length [expr {$rise + $tap_x - $port_x}]
set count [expr {int(ceil($length / $trunk_spacing))}]
set net $source
for {set i 0} {$i < $count} {incr i} {
  set distance [expr {2.0 + $i * ($length - 2.0) / $count}]
  if {$distance <= $rise} {
    set x [expr {$port_x + 1.0}]
    set y [expr {$port_y + ($tap_y > $port_y ? $distance : -$distance)}]
  } else {
    set x [expr {$port_x + 1.0 + $distance - $rise}]
    set y $tap_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clk_core_trunk_$i]
  [$buffer findITerm A] connect $net
  if {$i == $count - 1} {
    set net $tap
  } else {
    set net [odb::dbNet_create $block clk_core_trunk_$i]
    $net setSigType CLOCK
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts [format "clock: tap at %.1f %.1f um, trunk of %d %s over %.1f um" $tap_x $tap_y $count $trunk_buffer $length]

# forwarded clocks are driven again after the tree, from the partition that each one serves
set forwarded {clk_dram_ch0 u_lane0 clk_dram_ch1 u_lane1 clk_dram_ch2 u_lane2 clk_dram_ch3 u_lane3 clk_dram_rm u_remap}
foreach {name partition} $forwarded {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# trees below the tap: clk_core and every gated branch, and clk_dram from the test mux. A net
# left out of the list gets no tree; the trunk is not in it, so it is not buffered again
set clock_nets [list [$tap getName] [[[$block findInst u_remap] findITerm clk_dram] getNet]]
foreach inst [instances_of ICG*] {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_nets $gated
  }
}
set names {}
foreach net $clock_nets {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets [lsort -unique $names] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# each forwarded clock takes the net that clocks its partition, through a buffer beside the
# partition's pin and one beside the port
set forward_buffer BUFx12_ASAP7_75t_L
foreach {name partition} $forwarded {
  set pin [[$block findInst $partition] findITerm clk_dram]
  set bterm [$block findBTerm $name]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x0 y0
  set x1 [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set y1 [expr {[[$bterm getBBox] yMax] + [dbu 1.0]}]
  foreach stage {0 1} x [list $x0 $x1] y [list [expr {$y0 + [dbu 2.0]}] $y1] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $forward_buffer] ${name}_buffer_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $bterm connect $net
}
global_connect
detailed_placement

# evening out after the tree, in steps of about one buffer
set sram_clock_buffer BUFx12_ASAP7_75t_L
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 22
