# the registers at the ports, found as the sign-off check finds them: every register that
# captures a path from an input port other than a clock (set_max_delay paths aside), and every
# register that launches a path to an output port with an output delay. returns clock pins
proc port_register_pins {} {
  set inputs {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  set found {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set found [sta::sta_to_db_pin [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_pin $pin] 1
    }
  }
  return [dict keys $found]
}

# register clock pins (macros aside) with their slow-corner latencies, by clock
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set found $clock [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return $found
}

# the check allows 5% of the period or 30 ps, whichever is more
proc port_skew_limit {clock} {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  return [expr {max(0.05 * $period, 30.0)}]
}

# each clock's mean over all its registers, and the port registers' offsets from it
proc port_skew_report {label port_pins} {
  set port_set {}
  foreach iterm $port_pins {
    dict set port_set $iterm 1
  }
  set offsets {}
  dict for {clock pins} [register_latencies] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / double([dict size $pins])}]
    set limit [port_skew_limit $clock]
    set count 0
    set over 0
    set beyond 0
    set worst 0.0
    set worst_pin ""
    dict for {iterm latency} $pins {
      if {![dict exists $port_set $iterm]} continue
      incr count
      set offset [expr {$latency - $mean}]
      dict set offsets $clock $iterm $offset
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) > 0.75 * $limit} {
        incr beyond
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [$iterm getName /]
      }
    }
    puts [format "port skew %s: %s mean %.1f ps, %d port registers, worst %+.1f ps at %s, %d over %.2f ps, %d beyond %.1f ps" \
      $label $clock $mean $count $worst $worst_pin $over $limit $beyond [expr {0.75 * $limit}]]
    dict set offsets $clock mean $mean
  }
  return $offsets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock net above a leaf that is not driven through buffers alone: a port, a clock gate,
# a divider or a mux
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a port register whose latency lies more than three quarters of the limit from its clock's
# mean joins a leaf of its own root (the nearest, by its nearest register) whose registers the
# clock reaches within a window of the mean. the register stays in place and only its clock
# wire changes. leaves alone are taken, since a register on a net above one would delay every
# leaf and SRAM below it: eight registers on the lane's north-west branch cost the page buffer's
# write data 10 ps of hold. at most four registers join one leaf
proc plan_port_register_moves {offsets} {
  set pairs {}
  set radius [dbu 80.0]
  set latencies [register_latencies]
  dict for {clock pins} $offsets {
    set mean [dict get $pins mean]
    set limit [port_skew_limit $clock]
    set window [expr {0.4 * $limit}]

    # the leaves of this clock: nets whose loads are all its registers
    set leaves {}
    dict for {iterm latency} [dict get $latencies $clock] {
      dict lappend leaves [$iterm getNet] $iterm $latency
    }
    dict for {net members} $leaves {
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads != [llength $members] / 2 || [net_driver $net] eq ""} {
        dict unset leaves $net
      }
    }

    dict for {iterm offset} $pins {
      if {$iterm eq "mean" || abs($offset) <= 0.75 * $limit} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::lockup_latch} continue
      set current [$iterm getNet]
      set root [clock_root $current]
      lassign [$inst getLocation] x y
      set found 0
      dict for {net members} $leaves {
        if {$net eq $current} continue
        set arrival [expr {[tcl::mathop::+ {*}[dict values $members]] / double([dict size $members])}]
        if {abs($arrival - $mean) > $window || [clock_root $net] ne $root} continue
        set nearest $radius
        foreach member [dict keys $members] {
          lassign [[$member getInst] getLocation] member_x member_y
          set nearest [expr {min($nearest, abs($member_x - $x) + abs($member_y - $y))}]
        }
        if {$nearest < $radius} {
          lappend pairs [list $nearest [expr {$arrival - $mean}] $iterm $offset $net]
          set found 1
        }
      }
      if {!$found} {
        puts [format "port skew: %s %+.1f ps has no leaf within %.0f um near the mean" [$iterm getName /] $offset [microns $radius]]
      }
    }
  }

  set moves {}
  set placed {}
  set joined {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance arrival iterm offset net
    if {[dict exists $placed $iterm] || ([dict exists $joined $net] && [dict get $joined $net] >= 4)} continue
    dict set placed $iterm 1
    dict incr joined $net
    lappend moves $iterm $net
    puts [format "port skew: %s %+.1f ps, from %s to %s (%+.1f ps, %.1f um away)" [$iterm getName /] $offset \
      [[$iterm getNet] getName] [$net getName] $arrival [microns $distance]]
  }
  return $moves
}
