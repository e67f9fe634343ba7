source flow/lib/settings.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}
source flow/lib/scan.tcl

# targets of the specification
set targets {
  clp_lane {utilization 0.44 chains 8 layer M6 channel {}}
  clp_remap {utilization 0.50 chains 6 layer M6 channel {}}
  clp_top {utilization {} chains 4 layer M7 channel 12.0}
}
set target [dict get $targets $design]

set problems 0
proc problem {message} {
  global problems
  puts "FLOORPLAN FAIL $message"
  incr problems
}

proc fail {message} {
  problem $message
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set database $::env(DB)
if {[file extension $database] eq ".def"} {
  foreach lef [cell_lefs $vts] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings against the targets
if {[dict get $target utilization] ne "" && abs($utilization - [dict get $target utilization]) > 1e-6} {
  problem "starting utilization is set to $utilization, the target is [dict get $target utilization]"
}
if {$scan_chains != [dict get $target chains]} {
  problem "the flow builds $scan_chains scan chains, the target is [dict get $target chains]"
}
if {$max_layer ne [dict get $target layer]} {
  problem "signal routing is set to end on $max_layer, the target is [dict get $target layer]"
}
if {$supply_pin_layer ne [dict get $target layer]} {
  problem "supply pins are set on $supply_pin_layer, the target is [dict get $target layer]"
}

# utilization: cells, taps and macros over the core
set used 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
  }
}
set measured [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.3f" $measured]
if {[dict get $target utilization] ne ""} {
  set wanted [dict get $target utilization]
  if {$measured < $wanted - 0.02 || $measured > $wanted + 0.12} {
    problem [format "utilization is %.3f, outside %.2f to %.2f for a start at %.2f" $measured [expr {$wanted - 0.02}] [expr {$wanted + 0.12}] $wanted]
  }
}

# macros: inside the die, in an allowed orientation, and each pin edge facing free core
set boxes {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set name [$inst getName]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    problem "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni $macro_orients} {
    problem "macro $name is placed [$inst getOrient], allowed are $macro_orients"
  }
}
foreach this $boxes {
  lassign $this x0 y0 x1 y1 name
  foreach other $boxes {
    lassign $other u0 v0 u1 v1 other_name
    if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      problem "macro $name overlaps $other_name"
    }
  }
}
foreach inst $macro_insts {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {$facing_west ? [$box xMin] : [$box xMax]}]
  set room [expr {$facing_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $boxes {
    lassign $other u0 v0 u1 v1 other_name
    if {$other_name eq [$inst getName] || $v1 <= [$box yMin] || $v0 >= [$box yMax]} continue
    if {$facing_west && $u1 <= $edge} {
      set room [expr {min($room, $edge - $u1)}]
    } elseif {!$facing_west && $u0 >= $edge} {
      set room [expr {min($room, $u0 - $edge)}]
    }
  }
  if {[microns $room] < 5.0} {
    problem [format "the pins of %s face only %.1f um of core" [$inst getName] [microns $room]]
  }
}

# keep-outs: no cell in a macro's halo, and at the top none in the channels
lassign $row_halo halo_x halo_y
set keepouts {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set dx [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set dy [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
  lappend keepouts [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] "the halo of [$inst getName]"]
}
set sorted [lsort -integer -index 0 $boxes]
if {[dict get $target channel] ne ""} {
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted [expr {$i - 1}]] a0 b0 a1 b1 west
    lassign [lindex $sorted $i] c0 d0 c1 d1 east
    set gap [microns [expr {$c0 - $a1}]]
    if {$gap > [dict get $target channel]} {
      problem [format "the channel between %s and %s is %.2f um wide, the limit is %.1f um" $west $east $gap [dict get $target channel]]
    }
    lappend keepouts [list $a1 [expr {max($b0, $d0)}] $c0 [expr {min($b1, $d1)}] "the channel between $west and $east"]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout k0 l0 k1 l1 what
    if {[$box xMin] < $k1 && $k0 < [$box xMax] && [$box yMin] < $l1 && $l0 < [$box yMax]} {
      if {$intruders < 5} {
        problem "[$inst getName] lies in $what"
      }
      incr intruders
    }
  }
}
if {$intruders >= 5} {
  problem "$intruders cells lie in keep-outs"
}

# pins: each group on its edge, groups in their order from west to east
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}

proc check_group {patterns side {from {}} {to {}}} {
  global block
  set xs {}
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
      incr found
      if {![llength [$bterm getBPins]]} {
        problem "port [$bterm getName] is not placed"
        continue
      }
      if {[port_side $bterm] ne $side} {
        problem "port [$bterm getName] is on the [port_side $bterm] edge, not the $side edge"
        continue
      }
      set x [microns [[$bterm getBBox] xCenter]]
      lappend xs $x
      if {$from ne "" && ($x < $from || $x > $to)} {
        problem [format "port %s at x %.1f um lies outside %.1f to %.1f um" [$bterm getName] $x $from $to]
      }
    }
    if {!$found} {
      problem "no port matches $pattern"
    }
  }
  return [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ""}]
}

if {$design eq "clp_top"} {
  set spans {}
  foreach inst $macro_insts {
    set box [$inst getBBox]
    dict set spans [$inst getName] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set width [microns [$die dx]]
  check_group {hw_* hr_*} top [expr {$width / 3.0}] [expr {2.0 * $width / 3.0}]
  foreach lane {0 1 2 3} {
    lassign [dict get $spans u_lane$lane] from to
    check_group [list pg${lane}_* clk_dram_ch$lane] bottom [expr {$from - $channel_width}] [expr {$to + $channel_width}]
  }
  lassign [dict get $spans u_remap] from to
  check_group {rm_* clk_dram_rm} bottom [expr {$from - $channel_width}] [expr {$to + $channel_width}]
  check_group {clk_core rst_core_n rst_dram_n scan_en test_mode scan_in* scan_out*} left
} else {
  foreach {side groups} [list top $north_pins bottom $south_pins] {
    set previous -1.0
    foreach group $groups {
      set middle [check_group $group $side]
      if {$middle eq ""} continue
      if {$middle < $previous} {
        problem "the $side pin group [lindex $group 0] lies west of the group before it"
      }
      set previous $middle
    }
  }
}

# layers: signal pins and the grid up to the level's top layer, supply pins on it
set top_layer [dict get $target layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach layer [pin_layers $bterm] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $top_layer} {
        problem "supply pin [$bterm getName] has a shape on $layer, not $top_layer"
        break
      }
    } elseif {$level > $top_level} {
      problem "port [$bterm getName] is on $layer, above $top_layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        problem "net [$net getName] has a strap on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    problem "$net has no supply pin"
  }
}

# scan: the chains from scan_in to scan_out cover every scan flop once, and change
# clock domain at most once, through a lockup latch
set scan_masters [dict values $scan_flop_map]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flops
  }
}
# scan_en and the nets that the placement's port buffers and repair drive from it
set enable [$block findNet scan_en]
set enable_nets {}
if {$enable ne "NULL"} {
  set todo [list $enable]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[lsearch -exact $enable_nets $net] >= 0} { continue }
    lappend enable_nets $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" &&
          [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || [lsearch -exact $enable_nets $se] < 0} {
      problem "clock gate [$inst getName] has SE off scan_en"
    }
  }
}
# the next scan input on a net, searched through the buffers that repair put on it
proc scan_load {net port} {
  global scan_masters lockup_latch
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_latch)} {
      return $iterm
    }
    if {$pin eq "A" && [string match BUF* $master]} {
      lappend buffers [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach buffered $buffers {
    if {$buffered eq "NULL"} continue
    set found [scan_load $buffered $port]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set chained 0
set chains 0
for {set chain $scan_first_port} {$chain < $scan_first_port + [dict get $target chains]} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    problem "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set complete 0
  set after_latch 0
  while {$length <= $flops + 2} {
    set next [scan_load $net scan_out\[$chain\]]
    if {$next eq "port"} {
      set complete 1
      break
    }
    if {$next eq ""} break
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
      incr length
      set domain [clock_source [$inst findITerm CLK]]
      if {![llength $domains] || [lindex $domains end] ne $domain} {
        if {[llength $domains] && !$after_latch} {
          problem "chain $chain changes clock domain at [$inst getName] without a lockup latch"
        }
        lappend domains $domain
      }
      set after_latch 0
      set net [[$inst findITerm QN] getNet]
    } elseif {$master eq $lockup_latch} {
      set after_latch 1
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} break
  }
  if {!$complete} {
    problem "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
    continue
  }
  if {[llength $domains] > 2} {
    problem "chain $chain changes clock domain more than once ($domains)"
  }
  incr chains
  incr chained $length
  puts "chain $chain: $length flops, [join $domains {, }]"
}
if {$chained != $flops} {
  problem "the chains hold $chained flops of $flops"
}

if {$problems} {
  puts "FLOORPLAN FAIL $design: $problems problems in $database"
  exit 1
}
puts "FLOORPLAN PASS $design: [format %.3f $measured] utilization, $chains chains over $flops flops, [llength $macro_insts] macros"
