# clusters of the top's registers by the logic they exchange data with, and the partition on
# whose spine each is clocked. the host's port registers form a cluster of their own, so that
# they share one target

set cluster_partitions {
  host u_remap
  centre u_remap
  read_hub u_remap
  remap u_remap
  lane0 u_lane0
  lane1 u_lane1
  lane2 u_lane2
  lane3 u_lane3
}

# units by instance name
proc unit_cluster {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d)\]\.u_links\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_(core|dram)_fanout\.(u_pad_lane(\d)\.|rst_lane_n\[(\d)\])} $name -> domain part padded direct]} {
    return lane$padded$direct
  }
  if {[regexp {^(u_remap_links\.|u_(core|dram)_fanout\.(u_pad_remap\.|rst_remap_n))} $name]} {
    return remap
  }
  if {[string match u_read_hub.* $name]} {
    return read_hub
  }
  if {[regexp {^u_(write_hub|ingress|scoreboard|lookup|config|clock)\.} $name]} {
    return centre
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pin_instances {pins} {
  set found {}
  foreach pin $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm ne "" && $iterm ne "NULL"} {
      dict set found [$iterm getInst] 1
    }
  }
  return [dict keys $found]
}

# registers that take data from the host's inputs or give it to the host's outputs
proc host_port_registers {} {
  set found {}
  set captured [pin_instances [get_fanout -from [get_ports {hw_* hr_ready}] -endpoints_only -flat]]
  set launched [pin_instances [get_fanin -to [get_ports {hw_ready hr_*}] -startpoints_only -flat]]
  foreach inst [concat $captured $launched] {
    if {[is_register $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# registers that a register's data reaches or comes from; the scan path is left out
proc register_neighbours {inst} {
  set neighbours {}
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      set ends {}
      foreach end [get_fanout -from [get_pins [$iterm getName /]] -endpoints_only -flat] {
        if {[get_property $end lib_pin_name] eq "D"} {
          lappend ends $end
        }
      }
      lappend neighbours {*}[pin_instances $ends]
    }
  }
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL"} {
    lappend neighbours {*}[pin_instances [get_fanin -to [get_pins [$iterm getName /]] -startpoints_only -flat]]
  }
  return $neighbours
}

# cluster of every register of the top: the host's port registers first, then units by name, then
# what is left (synchronizers, lockup latches) by the registers it exchanges data with
proc register_clusters {registers} {
  set clusters {}
  foreach inst [host_port_registers] {
    dict set clusters $inst host
  }
  set open {}
  foreach inst $registers {
    if {[dict exists $clusters $inst]} continue
    set cluster [unit_cluster [$inst getName]]
    if {$cluster eq ""} {
      lappend open $inst
    } else {
      dict set clusters $inst $cluster
    }
  }

  while {[llength $open]} {
    set left {}
    foreach inst $open {
      set votes {}
      foreach neighbour [register_neighbours $inst] {
        if {[dict exists $clusters $neighbour]} {
          dict incr votes [dict get $clusters $neighbour]
        }
      }
      if {![dict size $votes]} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set clusters $inst $best
      puts [format "clusters: %s joins %s by its data" [$inst getName] $best]
    }
    if {[llength $left] == [llength $open]} {
      foreach inst $left {
        dict set clusters $inst centre
        puts [format "clusters: %s exchanges data with no cluster, joins centre" [$inst getName]]
      }
      break
    }
    set open $left
  }
  return $clusters
}

# parts of a group of clock pins: one for each band, then split at the median of the longer side
# while a part spans more than the span limit or holds more registers than the count limit. a
# part never reaches across the partition row, whose clock wires could only run on M7 with no
# buffer over the partitions
proc gate_parts {pins span count} {
  set row [[lindex [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0] getBBox]
  set bands {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    dict lappend bands [expr {2 * $y > [$row yMin] + [$row yMax]}] $pin
  }
  set parts {}
  dict for {band members} $bands {
    lappend parts {*}[span_parts $members $span $count]
  }
  return $parts
}

proc span_parts {pins span count} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || (max($dx, $dy) <= [dbu $span] && [llength $pins] <= $count)} {
    return [list $pins]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set ranked {}
  foreach pin $pins {
    lappend ranked [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
  }
  set ranked [lsort -integer -index $index $ranked]
  set middle [expr {[llength $ranked] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $ranked 0 [expr {$middle - 1}]] {
    lappend low [lindex $entry 0]
  }
  foreach entry [lrange $ranked $middle end] {
    lappend high [lindex $entry 0]
  }
  return [concat [span_parts $low $span $count] [span_parts $high $span $count]]
}

proc pins_centre {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# a clock gate gets a copy for each cluster among its registers and for each part of a cluster's
# group; each gate then stands at the centre of its registers. returns the gates with the cluster
# that each serves
proc split_clock_gates {gates clusters span count} {
  set block [ord::get_db_block]
  set served {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach pin [$gated getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set cluster [expr {[dict exists $clusters $inst] ? [dict get $clusters $inst] : "centre"}]
      dict lappend groups $cluster $pin
    }
    set parts {}
    dict for {cluster pins} $groups {
      foreach part [gate_parts $pins $span $count] {
        lappend parts $cluster $part
      }
    }

    set copy 0
    set total 0
    foreach {cluster pins} $parts {
      if {$copy == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$copy]
        foreach pin [$gate getITerms] {
          set net [$pin getNet]
          if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$pin isOutputSignal]} {
            set net [odb::dbNet_create $block [$gated getName]_part$copy]
            $net setSigType CLOCK
          }
          [$target findITerm [[$pin getMTerm] getName]] connect $net
        }
        set output [[$target findITerm GCLK] getNet]
        foreach pin $pins {
          $pin disconnect
          $pin connect $output
        }
      }
      $target setLocation {*}[pins_centre $pins]
      $target setPlacementStatus PLACED
      lappend served $target $cluster
      incr total [llength $pins]
      incr copy
    }
    if {$copy > 1} {
      puts [format "clusters: %s split into %d gates for %d registers" [$gate getName] $copy $total]
    }
  }
  return $served
}
