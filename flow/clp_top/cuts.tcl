source flow/lib/flow.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# bands and cuts from the partitions: the middle of the channel on each side of the remap, and
# three cuts across the remap
set spans {}
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set spans [$inst getName] [list [$box xMin] [$box xMax]]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
}
lassign [dict get $spans u_remap] remap_from remap_to
set cuts [dict create \
  lane1_remap [expr {([lindex [dict get $spans u_lane1] 1] + $remap_from) / 2}] \
  remap_1/4 [expr {$remap_from + ($remap_to - $remap_from) / 4}] \
  remap_1/2 [expr {$remap_from + ($remap_to - $remap_from) / 2}] \
  remap_3/4 [expr {$remap_from + 3 * ($remap_to - $remap_from) / 4}] \
  remap_lane2 [expr {($remap_to + [lindex [dict get $spans u_lane2] 0]) / 2}]]
set bands [dict create south [list [$core yMin] $row_bottom] north [list $row_top [$core yMax]]]

# a pin on a partition's edge belongs to the band it faces
proc pin_band {y} {
  global row_bottom row_top
  if {$y <= $row_bottom + 200} {
    return south
  } elseif {$y >= $row_top - 200} {
    return north
  }
  return row
}

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] > 2 && ([string match g_lane* [lindex $parts 0]] || [regexp {^(g_lane|u_response)} [lindex $parts 1]])} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# the unit of a net: its driver's, or the partition pin or port it starts from
proc net_unit {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      regsub {\[\d+\]$} [$bterm getName] {} port
      return "port $port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    # repair buffers carry no unit of their own: the net before them tells
    if {[string first . [$inst getName]] < 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && $depth < 20} {
        return [net_unit [$input getNet] [expr {$depth + 1}]]
      }
    }
    if {[[$inst getMaster] isBlock]} {
      regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
      regsub {_[^_]+$} $pin {} pin
      return "[$inst getName] ${pin}_"
    }
    return [unit_of [$inst getName]]
  }
  foreach bterm [$net getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    return "port $port"
  }
  return other
}

# crossings: a net crosses a cut in a band when it has pins on both sides in that band; a net
# whose pins west and east lie in different bands is counted apart, as it can take either
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend pins $x [pin_band $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [$box xCenter] [pin_band [$box yCenter]]
  }
  if {[llength $pins] < 4} continue
  dict for {cut x_cut} $cuts {
    set west {}
    set east {}
    foreach {x band} $pins {
      if {$x < $x_cut} {
        dict set west $band 1
      } else {
        dict set east $band 1
      }
    }
    if {![dict size $west] || ![dict size $east]} continue
    set key either
    foreach band {north south} {
      if {[dict exists $west $band] && [dict exists $east $band]} {
        set key $band
      }
    }
    dict lappend crossing "$cut $key" [net_unit $net]
  }
}

# tracks: a horizontal track crosses the cut when no supply shape on its layer comes within
# spacing of it over one strap pitch each side of the cut
set window [dbu $strap_pitch]
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # a via blocks both its layers over its whole box
      set layers {}
      if {![$sbox isVia]} {
        set layers [[$sbox getTechLayer] getName]
      } elseif {[$sbox getTechVia] ne "NULL"} {
        set via [$sbox getTechVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set via [$sbox getBlockVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni {M2 M4 M6}} continue
        dict for {cut x_cut} $cuts {
          if {[$sbox xMax] > $x_cut - $window && [$sbox xMin] < $x_cut + $window} {
            dict lappend shapes "$cut $layer" [list [$sbox yMin] [$sbox yMax]]
          }
        }
      }
    }
  }
}

set report [open $out/cuts.rpt w]
puts $report [format "%-12s %-6s %6s %6s %6s %6s %9s" cut band M2 M4 M6 tracks crossing]
dict for {cut x_cut} $cuts {
  foreach band {north south} {
    lassign [dict get $bands $band] y_low y_high
    set counts {}
    set total 0
    foreach layer {M2 M4 M6} {
      set tech_layer [$tech findLayer $layer]
      set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
      set blocked {}
      if {[dict exists $shapes "$cut $layer"]} {
        set blocked [dict get $shapes "$cut $layer"]
      }
      set free 0
      foreach y [[$block findTrackGrid $tech_layer] getGridY] {
        if {$y < $y_low || $y > $y_high} continue
        set open 1
        foreach span $blocked {
          if {$y > [lindex $span 0] - $reach && $y < [lindex $span 1] + $reach} {
            set open 0
            break
          }
        }
        incr free $open
      }
      lappend counts $free
      incr total $free
    }
    set nets {}
    if {[dict exists $crossing "$cut $band"]} {
      set nets [dict get $crossing "$cut $band"]
    }
    puts $report [format "%-12s %-6s %6d %6d %6d %6d %9d" $cut $band {*}$counts $total [llength $nets]]
  }
  if {[dict exists $crossing "$cut either"]} {
    puts $report [format "%-12s %-6s %34d" $cut either [llength [dict get $crossing "$cut either"]]]
  }
}

# what crosses, by the unit, partition pin group or port that drives it
foreach key [lsort [dict keys $crossing]] {
  puts $report "\n$key"
  set units {}
  foreach unit [dict get $crossing $key] {
    dict incr units $unit
  }
  foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $units] {
    puts $report [format "  %6d  %s" $count $unit]
  }
}
close $report
puts [exec cat $out/cuts.rpt]

# two buses from the netlist: the lines that the ingress hands to the write buffers, and the
# beats that each read buffer shifts from one slot to the next (per slot boundary, all lanes)
proc sinks_of {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 20 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks_of [$output getNet] [expr {$depth + 1}]]
      }
      continue
    }
    lappend found [string map {\\ {}} [$inst getName]]
  }
  return $found
}
set broadcast 0
set shifts {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  set driver_cell ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
      set driver_cell [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[string match u_ingress.* $driver] && ![regexp {^(BUF|INV)} $driver_cell]} {
    foreach sink [sinks_of $net] {
      if {[regexp {^u_write_hub\.g_lane\[[01]\]\..*_reg$} $sink]} {
        incr broadcast
        break
      }
    }
  } elseif {[regexp {^u_read_hub\.g_lane\[(\d)\]\.u_buffer\.line\[(\d+)\]_reg$} $driver -> lane bit]} {
    set word [expr {$bit / 64}]
    foreach sink [sinks_of $net] {
      if {[regexp "^u_read_hub\\.g_lane\\\[$lane\\\]\\.u_buffer\\.line\\\[(\\d+)\\\]_reg\$" $sink -> other]
          && $other == $bit - 64} {
        dict incr shifts "[expr {$word - 1}]|$word"
        break
      }
    }
  }
}
set report [open $out/cuts.rpt a]
puts $report "\nnets from the ingress into the registers of the write buffers of lanes 0 and 1: $broadcast"
foreach boundary [lsort [dict keys $shifts]] {
  puts $report "slot shift nets across slot boundary $boundary: [dict get $shifts $boundary]"
}
close $report
puts [exec tail -8 $out/cuts.rpt]
