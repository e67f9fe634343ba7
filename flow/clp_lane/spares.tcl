# Spare cells for the ECOs after netlist freeze (specification, ECO readiness): after global
# placement, a set of spare gates goes beside each region that the planned ECOs touch. Each
# region is found by query, as the instances whose names match its patterns; its spares are
# placed around their mean location and legalized with the rest. Spare inputs are tied low
# (one tie cell for each eight inputs, below the fix stage's fanout split); outputs are left
# open. Spares and their ties are dont_touch, so that repair neither removes nor resizes them.
# No spare flop is placed: a dont_touch flop stops the tree builder, and the ECOs' new
# registers join existing clock leaves.

set spare_regions {
  compress_select {u_compress.g_fit* u_compress.u_encode* u_compress.build*}
  expand          {u_expand.g_word* u_expand.expanded*}
  seal            {u_pack.fill_q* u_pack.*seal*}
}
set spare_set {
  NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AO22x1 1 XOR2x1 1 AND2x2 1 INVx2 2 BUFx2 1
}
set spare_flavor [vt_tag [lindex $vts 0]]
set spare_inputs_per_tie 8

proc spare_master {name} {
  global spare_flavor
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    fail "spares: no cell ${name}_ASAP7_75t_$spare_flavor"
  }
  return $master
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set spare_total 0
set kept {}
foreach {region patterns} $spare_regions {
  set xs 0.0
  set ys 0.0
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr found
        break
      }
    }
  }
  if {$found < 4} {
    fail "spares: region $region matches $found instances ($patterns)"
  }
  set cx [expr {round($xs / $found)}]
  set cy [expr {round($ys / $found)}]
  # a 4 x 4 grid about the centre, 1.5 um by two rows; detailed placement legalizes it
  set step_x [dbu 1.5]
  set step_y [dbu [expr {2 * $row_height}]]
  set index 0
  set tie NULL
  set tie_loads $spare_inputs_per_tie
  set ties 0
  foreach {cell count} $spare_set {
    set master [spare_master $cell]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${region}_$index]
      set x [expr {$cx + ($index % 4 - 1.5) * $step_x}]
      set y [expr {$cy + ($index / 4 - 1.5) * $step_y}]
      set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
      set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {$tie_loads >= $spare_inputs_per_tie} {
          set tie [odb::dbInst_create $block $tie_master spare_${region}_tie$ties]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend kept $tie
          set tie_net [odb::dbNet_create $block spare_${region}_low$ties]
          [$tie findITerm $tie_pin] connect $tie_net
          incr ties
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      lappend kept $inst
      incr index
    }
  }
  puts [format "spares: %s, %d spares and %d ties about (%.1f, %.1f) um, from %d instances" \
    $region $index $ties [microns $cx] [microns $cy] $found]
  incr spare_total $index
}
# dont_touch only once every pin is connected, supplies too, since global_connect skips such cells
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "spares: $spare_total spare cells placed"
