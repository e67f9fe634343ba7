# netlist of the current block for flow/lib/eco.py: cells with their signal pins, the masters'
# pin directions, ports, clock nets and dont_touch cells. fill and taps have no signal pin
proc dump_netlist {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set line [list I [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend line [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    if {[llength $line] == 3} continue
    dict set masters [$master getName] $master
    puts $out [join $line]
    if {[$inst isDoNotTouch]} {
      puts $out "T [$inst getName]"
    }
  }
  dict for {name master} $masters {
    set line [list M $name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend line [$mterm getName]=[$mterm getIoType]
      }
    }
    puts $out [join $line]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      puts $out "P [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out "C [$net getName]"
    }
  }
  close $out
}

proc cell_family {master} {
  if {[regexp {^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$} $master -> family]} {
    return $family
  }
  return $master
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the port or clock gate output above a clock pin, through the tree's buffers, as flow/lib/eco.py
# names it
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "deep [$net getName]"
}

# new cells go to the mean of the pins that they share with placed cells and with each other;
# a few passes let a chain of new cells settle between its ends
proc settle_cells {insts} {
  set spots {}
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $insts {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $spots [$other_inst getName]]} {
            lassign [dict get $spots [$other_inst getName]] x y
          } elseif {[$other_inst isPlaced]} {
            lassign [iterm_location $other] x y
          } else {
            continue
          }
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sx [expr {$sx + [$box xCenter]}]
          set sy [expr {$sy + [$box yCenter]}]
          incr count
        }
      }
      if {$count} {
        dict set spots [$inst getName] [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $insts {
    if {![dict exists $spots [$inst getName]]} {
      dict set spots [$inst getName] [list [$core xCenter] [$core yCenter]]
    }
  }
  return $spots
}
