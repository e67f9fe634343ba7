proc scan_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $port has no net"
  }
  return [$bterm getNet]
}

# every flop becomes its SDFH twin with SE on scan_en; SDFH has QN only, as the flops it replaces
proc scan_swap {} {
  global scan_flop_map
  set block [ord::get_db_block]
  set enable [scan_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set inst_name [$inst getName]
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $name]] $inst_name]
      foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
      }
      [$scan findITerm SE] connect $enable
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      fail "sequential cell [$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# the clock source of a pin: the port or the first cell output that is neither a buffer nor a clock gate
proc clock_source {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {$master eq $clock_gate_cell} {
      set input [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

proc scan_flops {} {
  global scan_flop_map
  set scan_masters [dict values $scan_flop_map]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# chains are cut from one serpentine order per clock domain, domains in the order given,
# so a chain changes domain at most once and then through a lockup latch (lsort is stable). with the loop
# order (a long strip with its scan ports at one end) each chain takes a horizontal strip
# of its own and runs out along its lower half and back along its upper half, so both its
# ends lie at the west end
proc scan_stitch {chains first domains synchronizers {shape serpentine}} {
  global lockup_latch out
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strips [expr {2 * $chains}]
  set strip_width [expr {double([$die dx]) / $strips}]

  set flops {}
  foreach inst [scan_flops] {
    set domain [clock_source [$inst findITerm CLK]]
    set rank [lsearch -exact $domains $domain]
    if {$rank < 0} {
      set rank [llength $domains]
    }
    lassign [$inst getLocation] x y
    lappend flops [list $domain $inst $x $y $rank]
  }

  set order {}
  if {$shape eq "loop"} {
    set by_height [lsort -integer -index 3 $flops]
    set total [llength $by_height]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set members [lrange $by_height [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
      set middle [expr {[llength $members] / 2}]
      set loop [concat [lsort -integer -index 2 [lrange $members 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $members $middle end]]]
      foreach flop [lsort -integer -index 4 $loop] {
        lappend order [lrange $flop 0 1]
      }
    }
  } else {
    set serpentine {}
    foreach flop $flops {
      lassign $flop domain inst x y rank
      set strip [expr {min($strips - 1, int(($x - [$die xMin]) / $strip_width))}]
      lappend serpentine [list $rank $strip [expr {$strip % 2 ? -$y : $y}] $domain $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $serpentine]]] {
      lappend order [lrange $entry 3 4]
    }
  }

  set total [llength $order]
  set first_stages {}
  foreach path $synchronizers {
    lappend first_stages "$path.stage\[0\]_reg"
  }

  set report [open $out/scan_chains.txt w]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $start $end]

    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    set k $last
    while {$k >= 0 && [string map {\\ {}} [[lindex $members $k 1] getName]] in $first_stages} {
      incr k -1
    }
    if {$k < 0 || [lindex $members $k 0] ne [lindex $members $last 0]} {
      fail "chain $chain has no flop to end on outside the synchronizers"
    }
    if {$k != $last} {
      set moved [lindex $members $k]
      set members [linsert [lreplace $members $k $k] end $moved]
    }

    set port_index [expr {$first + $chain}]
    set net [scan_net scan_in\[$port_index\]]
    set previous_domain [lindex $members 0 0]
    set previous ""
    set domains_seen [list $previous_domain]
    foreach member $members {
      lassign $member domain inst
      if {$domain ne $previous_domain} {
        if {$domain in $domains_seen} {
          fail "chain $chain returns to clock domain $domain"
        }
        lappend domains_seen $domain
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$chain\_$latches]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block scan_lockup_$chain\_$latches\_q]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        incr latches
        set previous_domain $domain
      }
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_[$inst getName]_qn]
      }
      set net [$output getNet]
      set previous $inst
    }

    # the RTL ties scan_out low, here through a buffer that now takes the chain
    set port [$block findBTerm scan_out\[$port_index\]]
    set port_net [$port getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
      $port disconnect
      set port_net [odb::dbNet_create $block scan_out_$chain]
      $port connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
      [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $port_index length [llength $members] domains [join $domains_seen ,] inversions [llength $members]"
    foreach member $members {
      puts $report "  [lindex $member 0] [string map {\\ {}} [[lindex $member 1] getName]]"
    }
  }
  close $report

  puts "scan: $total flops in $chains chains, $latches lockup latches"
}

# scan_out is tied low in the RTL through a buffer; the buffer is freed from the tie here,
# before any placement, since removing cells later upsets the resizer
proc scan_untie {chains first} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_net [scan_net scan_out\[[expr {$first + $chain}]\]]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [[$iterm getInst] findITerm A] disconnect
      }
    }
  }
  foreach inst [instances_of TIE*] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
          odb::dbInst_destroy $inst
          break
        }
      }
    }
  }
}

# once the clock tree is built, each chain is restitched so that flops on one clock leaf net
# follow each other: a hop between two leaves carries their skew, and hold repair had put 8,126
# buffers on such hops in a routed lane. the leaves keep the order in which the placed chain
# first reached them, the flops of a leaf their placed order, and every chain keeps its members,
# its domain order and lockup latch. repair buffers left without a load are removed
proc scan_restitch_by_leaf {chain_list chain_list_out synchronizers first} {
  set block [ord::get_db_block]
  set first_stages {}
  foreach path $synchronizers {
    lappend first_stages "$path.stage\[0\]_reg"
  }
  set by_name {}
  foreach inst [scan_flops] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  # chains as listed at placement
  set chains {}
  set file [open $chain_list]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) } $line -> port]} {
      lappend chains $port {}
    } elseif {[regexp {^  (\S+) (\S+)$} $line -> domain name]} {
      if {![dict exists $by_name $name]} {
        fail "scan flop $name of $chain_list is not in the database"
      }
      dict lappend chains $port [list $domain [dict get $by_name $name]]
    }
  }
  close $file

  set old_drivers {}
  set report [open $chain_list_out w]
  set hops_before 0
  set hops_after 0
  dict for {port members} $chains {
    # segments of one domain, each with the net that feeds it and the pin that its end feeds
    set segments {}
    set segment {}
    set previous_domain [lindex $members 0 0]
    foreach member $members {
      if {[lindex $member 0] ne $previous_domain} {
        lappend segments $segment
        set segment {}
        set previous_domain [lindex $member 0]
      }
      lappend segment $member
    }
    lappend segments $segment

    set new_members {}
    set count [llength $segments]
    for {set s 0} {$s < $count} {incr s} {
      set segment [lindex $segments $s]
      set head [lindex $segment 0 1]
      set feed [[$head findITerm SI] getNet]
      # the pin that the segment's end feeds: the lockup latch ahead of the next segment, or the
      # chain's scan_out buffer
      set end_net [[[lindex $segment end 1] findITerm QN] getNet]
      if {$s < $count - 1} {
        set next_head [lindex $segments [expr {$s + 1}] 0 1]
        set latch [scan_driver_inst [[$next_head findITerm SI] getNet]]
        while {$latch ne "" && [string match BUF* [[$latch getMaster] getName]]} {
          set latch [scan_driver_inst [[$latch findITerm A] getNet]]
        }
        if {$latch eq "" || [[$latch getMaster] getName] ne $::lockup_latch} {
          fail "chain $port has no lockup latch between its domains"
        }
        set sink [$latch findITerm D]
      } else {
        set port_net [scan_net scan_out\[$port\]]
        set buffer [scan_driver_inst $port_net]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
          fail "scan_out\[$port\] is not driven by a buffer"
        }
        # through any repair buffers back to the chain's end
        while {[[$buffer findITerm A] getNet] ne $end_net} {
          set upstream [scan_driver_inst [[$buffer findITerm A] getNet]]
          if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} {
            fail "scan_out\[$port\] does not lead back to the chain's last flop"
          }
          set buffer $upstream
        }
        set sink [$buffer findITerm A]
      }

      # group by leaf net in order of first appearance
      set leaves {}
      foreach member $segment {
        set leaf [[[lindex $member 1] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $member
      }
      set ordered {}
      foreach leaf [dict keys $leaves] {
        lappend ordered {*}[dict get $leaves $leaf]
      }
      # a chain does not end on a synchronizer's first stage
      if {$s == $count - 1} {
        set k [expr {[llength $ordered] - 1}]
        while {$k >= 0 && [string map {\\ {}} [[lindex $ordered $k 1] getName]] in $first_stages} {
          incr k -1
        }
        if {$k < 0} {
          fail "chain $port has no flop to end on outside the synchronizers"
        }
        set moved [lindex $ordered $k]
        set ordered [linsert [lreplace $ordered $k $k] end $moved]
      }
      for {set i 1} {$i < [llength $segment]} {incr i} {
        if {[[[lindex $segment $i 1] findITerm CLK] getNet] ne [[[lindex $segment [expr {$i - 1}] 1] findITerm CLK] getNet]} {
          incr hops_before
        }
        if {[[[lindex $ordered $i 1] findITerm CLK] getNet] ne [[[lindex $ordered [expr {$i - 1}] 1] findITerm CLK] getNet]} {
          incr hops_after
        }
      }

      # rewire: the old scan inputs are freed, then joined in the new order
      foreach member $segment {
        set si [[lindex $member 1] findITerm SI]
        set net [$si getNet]
        if {$net ne "NULL"} {
          lappend old_drivers $net
          $si disconnect
        }
      }
      lappend old_drivers [$sink getNet]
      $sink disconnect
      set net $feed
      foreach member $ordered {
        [[lindex $member 1] findITerm SI] connect $net
        set net [[[lindex $member 1] findITerm QN] getNet]
      }
      $sink connect $net
      lappend new_members {*}$ordered
    }

    set domains {}
    foreach member $new_members {
      if {[lindex $member 0] ni $domains} {
        lappend domains [lindex $member 0]
      }
    }
    puts $report "chain $port length [llength $new_members] domains [join $domains ,] inversions [llength $new_members]"
    foreach member $new_members {
      puts $report "  [lindex $member 0] [string map {\\ {}} [[lindex $member 1] getName]]"
    }
  }
  close $report

  # repair buffers that fed only scan inputs now drive nothing
  set removed 0
  set pending $old_drivers
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [scan_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend pending $upstream
    }
  }
  puts "scan: restitched by clock leaf, $hops_before hops between leaves before, $hops_after after, $removed buffers removed"
}

proc scan_driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
