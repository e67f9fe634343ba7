source flow/lib/settings.tcl
set design $::env(DESIGN)
set out $::env(OUT)
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_physical {} {
  global vts macros blocks platform out
  foreach lef [cell_lefs $vts] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef build/flow/$block/$block.lef
  }
}

proc read_timing {corner} {
  global vts macros blocks lib_dir platform
  source $platform/liberty_suppressions.tcl
  foreach lib [cell_libs $corner $vts] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $blocks {
    set view build/flow/$block/${block}_$corner.lib
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

# a name in the SDC that matches nothing stops the flow
proc read_constraints {mode} {
  global design
  set sdc constraints/$design.$mode.sdc
  tee -quiet -variable ::sdc_log [list read_sdc $sdc]
  puts $::sdc_log
  foreach line [split $::sdc_log \n] {
    if {[regexp {WARNING|ERROR|not found|no valid objects} $line]} {
      fail "$sdc: $line"
    }
  }
}

# a forwarded clock's output port is the source of its clock, so it carries no output delay
proc check_constraints {} {
  tee -quiet -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks}
  puts $::setup_log
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set open 0
  foreach line [split $::setup_log \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
      set listing $what
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists listing]} {
      if {$name ni $sources} {
        puts "$listing: $name"
        incr open
      }
    }
  }
  if {$open} {
    fail "timing constraints are incomplete"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
}

proc check_macros {allowed} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not placed and fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $allowed} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}]
}

proc report_stage {stage} {
  global out
  set file [open $out/$stage.rpt w]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $file [format "stage %s" $stage]
  puts $file [format "cells %d" $cells]
  puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $file [format "cell_area_um2 %.1f" $area]
  puts $file [format "macro_area_um2 %.1f" $macro_area]
  puts $file [format "core_area_um2 %.1f" $core_area]
  puts $file [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  if {[llength [sta::all_clocks]]} {
    puts $file [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  close $file
  puts [exec cat $out/$stage.rpt]
}

# standard cell area of the instances whose names match one of the patterns
proc cell_area {{patterns *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# each group of ports gets a region of the edge over its span, widened about its middle
# when its pins need more room, and pushed aside by its neighbours down to that room
proc constrain_pin_groups {edge groups spans pitch length} {
  set regions {}
  foreach group $groups span $spans {
    set names {}
    foreach pattern $group {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    lassign $span from to
    set need [expr {[llength $names] * $pitch + 1.0}]
    if {$to - $from < $need} {
      set middle [expr {($from + $to) / 2.0}]
      set from [expr {$middle - $need / 2.0}]
      set to [expr {$middle + $need / 2.0}]
    }
    lappend regions [list $from $to $need [lsort -dictionary $names]]
  }
  set previous 1.0
  set pushed {}
  foreach region $regions {
    lassign $region from to need names
    set from [expr {max($from, $previous)}]
    set to [expr {max($to, $from + $need)}]
    lappend pushed [list $from $to $need $names]
    set previous $to
  }
  set next [expr {$length - 1.0}]
  foreach region [lreverse $pushed] {
    lassign $region from to need names
    set to [expr {min($to, $next)}]
    set from [expr {min($from, $to - $need)}]
    if {$from < 1.0} {
      fail "the pins of the $edge edge need more than its length"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    set next $from
  }
}

# every signal port meets one buffer of its own: an input drives only the buffer's input, an
# output is driven only by a buffer's output. clock ports are left to the tree. buffer_ports
# skips inputs under case analysis (scan_en, test_mode), so the buffers are made here in odb
proc buffer_port_nets {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
  set in_pin [lindex $buffer_cell 1]
  set out_pin [lindex $buffer_cell 2]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 1} {
      fail "port $name shares its net with another port"
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
          && [[[lindex $iterms 0] getMTerm] getName] eq $in_pin} continue
      if {![llength $iterms]} continue
      set inner [odb::dbNet_create $block ${name}_buffered]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      set buffer [odb::dbInst_create $block $master port_buffer_$added]
      [$buffer findITerm $in_pin] connect $net
      [$buffer findITerm $out_pin] connect $inner
    } else {
      if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]
          && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
      set inner [odb::dbNet_create $block ${name}_buffered]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      set buffer [odb::dbInst_create $block $master port_buffer_$added]
      [$buffer findITerm $in_pin] connect $inner
      [$buffer findITerm $out_pin] connect $net
    }
    # beside the port, for the legalizer to settle
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "ports: $added buffers added"
  return $added
}
