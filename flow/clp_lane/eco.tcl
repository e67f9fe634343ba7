source flow/lib/flow.tcl
source flow/lib/eco.tcl

# an ECO patches the routed database of the revision before it towards the netlist that the
# patched RTL synthesizes to ($out/synth.v); the fix and final stages follow in $out
set step $::env(ECO)
set start $::env(ECO_START)
puts "eco: $step on $start"
read_db $start
set block [ord::get_db_block]

# clock slew of the start's leaves at the slow corner, on its final parasitics
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs SS $vts] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef [file dirname $start]/final.spef
set leaf_slew {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$slew eq "" || $iterm eq "" || $iterm eq "NULL"} continue
  set leaf [[$iterm getNet] getName]
  if {![dict exists $leaf_slew $leaf] || [dict get $leaf_slew $leaf] < $slew} {
    dict set leaf_slew $leaf $slew
  }
}

# the patch
set started [clock seconds]
dump_netlist $out/eco_start.txt
exec env DESIGN=$design OUT=$out THREADS=$::env(THREADS) NETLIST=$out/synth.v DUMP=$out/eco_target.txt \
  openroad -no_init -exit -threads $::env(THREADS) flow/lib/eco_netlist.tcl > $out/eco_netlist.log 2>@1
# the search iterates over sets of names, whose order follows Python's string hashing, which is
# salted per process: two runs of ECO 2 with the same inputs proved patches that differ in one
# rewired pin (u_expand.cell2229/B on one of two equal nets). A fixed seed makes the patch repeat
if {[catch {exec env PYTHONHASHSEED=0 python3 flow/lib/eco.py --start $out/eco_start.txt --target $out/eco_target.txt \
  --liberty {*}[cell_libs SS $vts] --prefix $step --scan-map $scan_flop_map \
  --inverter INVx1_ASAP7_75t_L --or-gate OR2x2_ASAP7_75t_L --and-gate AND2x2_ASAP7_75t_L \
  --or-and-gate OA21x2_ASAP7_75t_L --and-or-gate AO21x1_ASAP7_75t_L --multiplexer AO22x1_ASAP7_75t_L \
  --buffer $min_buffer --inserted {scan_in* scan_out* scan_lockup_*} \
  --out $out/eco_patch.tcl > $out/eco_patch.log 2>@1}]} {
  puts [exec cat $out/eco_patch.log]
  fail "eco: no patch"
}
puts [exec cat $out/eco_patch.log]
source $out/eco_patch.tcl
puts "eco: patch found in [expr {[clock seconds] - $started}] s"

# start of the incremental route, and what the edits must not move
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "eco: no net $name"
  }
  return $net
}
proc attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $name]
  $iterm connect $net
  touch $net
}

foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}

# new gates, unplaced until they have their connections
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  lappend added $inst
}

# existing pins that change their net
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  attach $inst $pin $net
}

# new registers take the clock leaf of the nearest register on their clock, and follow it in
# its scan chain. the tree is frozen, so no leaf is made or split. a leaf over 50 ps of slew
# is passed over where another serves: its wire is routed again, and the fix stage gives a
# leaf over 60 ps a clock buffer of its own
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  if {![dict exists $roots [$clock getName]]} {
    dict set roots [$clock getName] [clock_root $clock]
  }
  dict lappend registers [dict get $roots [$clock getName]] $inst
}
set new_flops {}
set chained {}
foreach flop $eco_flops {
  lassign $flop name master_name root data output
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  attach $inst D $data
  attach $inst QN $output
  lappend new_flops $inst $root
}
set spots [settle_cells [concat $added [dict keys [dict create {*}$new_flops]]]]
foreach {inst root} $new_flops {
  if {![dict exists $registers $root]} {
    fail "eco: no register on clock $root for [$inst getName]"
  }
  lassign [dict get $spots [$inst getName]] x y
  set nearest ""
  set best 0
  foreach other [dict get $registers $root] {
    if {$other eq $inst} continue
    set next ""
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_slew $leaf] && [dict get $leaf_slew $leaf] > 50.0} {
      set distance [expr {$distance + [dbu 1000.0]}]
    }
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
      set successor $next
    }
  }
  if {$nearest eq ""} {
    fail "eco: no chained register on clock $root for [$inst getName]"
  }
  attach $inst CLK [[[$nearest findITerm CLK] getNet] getName]
  attach $inst SE [[[$nearest findITerm SE] getNet] getName]
  attach $inst SI [[[$nearest findITerm QN] getNet] getName]
  touch [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  lappend chained [$inst getName] [$nearest getName]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  puts [format "eco: register %s on leaf %s (%.1f ps) after %s (%.1f um)" [$inst getName] $leaf \
    [expr {[dict exists $leaf_slew $leaf] ? [dict get $leaf_slew $leaf] : -1}] [$nearest getName] [microns $best]]
  lappend added $inst
}

# gates left without loads go; a register that goes leaves its chain to its predecessor
set removed 0
set unchained {}
foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst findITerm SI] ne "NULL"} {
    lappend unchained $name
    set previous [[$inst findITerm SI] getNet]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $previous
        touch $previous
      }
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# a gate of the patch takes a spare of its kind when one lies near where the gate belongs
set spare_reach [dbu 20.0]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z_]+_\d+$} [$inst getName]] && [$inst isDoNotTouch]} {
    dict lappend spares [cell_family [[$inst getMaster] getName]] $inst
  }
}
set spots [settle_cells $added]
set used {}
set placed_new {}
foreach inst $added {
  set name [$inst getName]
  set family [cell_family [[$inst getMaster] getName]]
  lassign [dict get $spots $name] x y
  set choice ""
  if {[dict exists $spares $family] && [$inst findITerm SI] eq "NULL"} {
    set best $spare_reach
    foreach spare [dict get $spares $family] {
      lassign [$spare getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $best} {
        set choice $spare
        set best $distance
      }
    }
  }
  if {$choice eq ""} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
    continue
  }
  dict set spares $family [lsearch -all -inline -not -exact [dict get $spares $family] $choice]
  $choice setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    set spare_iterm [$choice findITerm $pin]
    touch [$spare_iterm getNet]
    if {[$spare_iterm getNet] ne "NULL"} {
      $spare_iterm disconnect
    }
    $spare_iterm connect $net
  }
  puts [format "eco: %s takes spare %s (%.1f um away)" $name [$choice getName] [microns $best]]
  lappend used [$choice getName]
  odb::dbInst_destroy $inst
}

# only the new cells move: the rest is locked through legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new or moved cells, and every net whose pins changed, lose their wires
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set dangling 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
set new_cells [expr {[llength $added] - [llength $used]}]
puts "eco: $new_cells cells added, [llength $used] spares used, $removed removed, $moved moved, $resized resized"
puts "eco: $rerouted nets routed again, $dangling empty nets removed"

global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
global_connect
check_supplies

# the router can stop on a pin without access point on a net that was not touched (DRT-1231);
# that net loses its wire too and routing starts again
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set log [open $out/eco.log]
  set text [read $log]
  close $log
  set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]]
  set again 0
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr again
  }
  puts "eco: detailed routing stopped ($message), $again nets routed again"
  if {!$again} {
    fail "detailed routing stopped: $message"
  }
}
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $out/eco_drc.rpt]]
}
puts "eco: $violations violations after detailed routing"

# the fix stage reads the routed database under the routing stage's name
write_db $out/route.odb

# the start's chain list, with each new register after the flop it follows and the removed ones
# left out; every flop has QN only, so a chain inverts once for each flop
proc plain {name} {
  return [string map {\\ {}} $name]
}
set chains {}
set file [open [file dirname $start]/scan_chains_cts.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) length \d+ domains (\S+)} $line -> port domains]} {
    dict set chains $port [list $domains {}]
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> domain name]} {
    dict set chains $port [list $domains [concat [lindex [dict get $chains $port] 1] [list [list $domain $name]]]]
  }
}
close $file
foreach {name after} $chained {
  set placed 0
  dict for {port chain} $chains {
    lassign $chain domains members
    set position [lsearch -exact -index 1 $members [plain $after]]
    if {$position < 0} continue
    set domain [lindex $members $position 0]
    dict set chains $port [list $domains [linsert $members [expr {$position + 1}] [list $domain [plain $name]]]]
    set placed 1
    break
  }
  if {!$placed} {
    fail "eco: [plain $after] is in no scan chain of the start"
  }
}
set file [open $out/scan_chains_cts.txt w]
dict for {port chain} $chains {
  lassign $chain domains members
  set kept {}
  foreach member $members {
    if {[lindex $member 1] ni [lmap name $unchained {plain $name}]} {
      lappend kept $member
    }
  }
  puts $file "chain $port length [llength $kept] domains $domains inversions [llength $kept]"
  foreach member $kept {
    puts $file "  [join $member]"
  }
}
close $file
set file [open $out/eco.rpt w]
puts $file "step $step"
puts $file "start $start"
puts $file "endpoints_changed [llength $eco_changed]"
puts $file "cells_added $new_cells"
puts $file "registers_added [llength $eco_flops]"
puts $file "spares_used [llength $used] [join $used { }]"
puts $file "cells_removed $removed"
puts $file "cells_moved $moved"
puts $file "cells_resized $resized"
puts $file "nets_rerouted $rerouted"
puts $file "route_violations $violations"
puts $file "seconds [expr {[clock seconds] - $started}]"
close $file
puts [exec cat $out/eco.rpt]
