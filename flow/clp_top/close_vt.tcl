source flow/lib/flow.tcl

# the closing stage's last step: setup misses that the rounds leave are repaired by threshold-voltage
# swaps alone, on the routed layout, with no routing. the kit's R, L and SL cells of one function
# share their pins and obstructions and differ only in implants, so a swap keeps every wire and the
# extraction of the layout stays valid. every round before routes the whole layout again, and each
# such route moved the long paths across the north band by 10 to 40 ps, so that a round repaired to
# its target and the route after it left misses (trial 7: +1.8 ps repaired, -16.0 ps routed;
# runs/top_close.rst). one session a corner and mode, as in the rounds:
#   slow func:  the data-path cells of the paths under setup_margin at SS go to their SL twins, pass
#               by pass, then the drivers of nets over their slew or capacitance limit; the swaps
#               that take hold at SS under 0 ps are undone
#   fast func, fast shift: the swaps on paths whose hold at FF is under hold_margin are undone
#   slow func again (vt_check): setup, hold, slew and capacitance at SS after the undos, figures only
# the swaps are listed in $out/close_vt_swaps.txt (instance, master before, master after), which the
# later sessions read and rewrite
read_db $::env(VT_IN)
set corner $::env(VT_CORNER)
set mode $::env(VT_MODE)
set step $::env(VT_NAME)
set lib_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $lib_corner $vts] {
  read_liberty -corner $corner $lib
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty -corner $corner build/flow/$block/${block}_$lib_corner.lib
}
set_dont_use $dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]

# one extraction serves every session: no wire changes
set spef $out/close_vt.spef
if {$step eq "vt_slow"} {
  exec env DB=$::env(VT_IN) SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) \
    flow/lib/extract.tcl > $out/close_vt_extract.log 2>@1
}
read_spef -corner $corner $spef
# the constraints after the parasitics, as in the rounds (close_round.tcl)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::corner] $side]]
}
set setup_margin 5
set hold_margin 3
set swaps_file $out/close_vt_swaps.txt

# the swaps made so far: instance -> {before after}
set swaps {}
if {$step ne "vt_slow" && [file exists $swaps_file]} {
  set file [open $swaps_file]
  # the names keep the database's escapes (g_lane\[1\]...), so the lines are split, not parsed as lists
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line " "]
    if {[llength $fields] != 3} {
      fail "close: unparsed line in $swaps_file: $line"
    }
    dict set swaps [lindex $fields 0] [lrange $fields 1 2]
  }
  close $file
}

proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

# the swapped instances on the worst path of each endpoint whose slack on the given side is under
# the limit (ps)
proc swapped_on_failing {side limit} {
  global swaps
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      # a port's pin belongs to the top instance, which has no database instance
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set name [$db_inst getName]
      if {[dict exists $swaps $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# a swap through the database, which the timer follows. the names are the database's, with its
# escapes, which get_cells would read as patterns
proc swap {db_inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$db_inst swapMaster $master]} {
    fail "close: [$db_inst getName] could not take $master_name"
  }
}

proc undo {names} {
  global swaps block
  foreach name $names {
    swap [$block findInst $name] [lindex [dict get $swaps $name] 0]
    dict unset swaps $name
  }
}

# the SL twin of an R or L instance off the clock network, or nothing. clock buffers, gates and
# flops keep their flavour: the tree's balance was built with them
proc sl_twin {db_inst} {
  set master [[$db_inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  # the hold buffers keep the delay that the fast rounds bought (review VT-3), and registers and
  # gates keep their flavour
  if {[regexp {^hold\d+$} [$db_inst getName]] || [string match HB* $master] || [[$db_inst getMaster] isSequential]} {
    return ""
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin ${base}_ASAP7_75t_SL
  return [expr {[[ord::get_db] findMaster $twin] ne "NULL" ? $twin : ""}]
}

puts [format "close: %s, before: setup %.1f ps, hold %.1f ps, %d swaps so far" $step [worst max] [worst min] [dict size $swaps]]

# the last look at SS after the undos at FF (review VT-1): figures only
if {$step eq "vt_check"} {
  puts [format "close: %s: setup %.1f ps, hold %.1f ps at SS in %s mode, %d slew and capacitance violations" \
    $step [worst max] [worst min] $mode [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  write_db $::env(VT_OUT)
  exit
}

if {$step eq "vt_slow"} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # each pass swaps every data-path cell of the worst path of each endpoint under the margin to its
  # SL twin. repair_timing's own swap move (-sequence vt_swap) crashed in the global router's
  # callback (GRouteDbCbk::instItermsDirty) on a layout with no global route loaded, and with one
  # loaded it would time the swapped cells' nets on their global routes instead of the extraction
  for {set pass 1} {$pass <= 10 && [worst max] < $setup_margin} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
      # a path's pins run back to the clock source: an instance with a pin on the clock network is
      # part of the tree or the launching register, whatever its nets' type (the balance and delay
      # buffers' nets are typed SIGNAL; review VT-2)
      set clocked {}
      foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} {
          dict set clocked [get_full_name [$pin instance]] 1
        }
      }
      foreach pin [[$path_end path] pins] {
        if {[dict exists $clocked [get_full_name [$pin instance]]]} continue
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} continue
        set name [$db_inst getName]
        if {[dict exists $candidates $name]} continue
        set twin [sl_twin $db_inst]
        if {$twin ne ""} {
          dict set candidates $name $twin
        }
      }
    }
    if {![dict size $candidates]} break
    dict for {name twin} $candidates {
      swap [$block findInst $name] $twin
    }
    puts [format "close: pass %d, %d cells to SL, setup %.1f ps" $pass [dict size $candidates] [worst max]]
  }
  # slew and capacitance: the driver of each net that misses its limit goes to its SL twin, whose
  # stronger drive takes a few percent off the slew (trial 7: one pin at 323.9 ps against 320 ps)
  tee -quiet -variable electrical_report {report_check_types -max_slew -max_capacitance -violators -digits 3}
  set drivers {}
  set listed 0
  foreach line [split $electrical_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    incr listed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      fail "close: no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clocked 0
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[sta::is_clock $other]} {
        set clocked 1
      }
    }
    if {$clocked} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set twin [sl_twin [$other getInst]]
        if {$twin ne ""} {
          dict set drivers [[$other getInst] getName] $twin
        }
      }
    }
  }
  dict for {name twin} $drivers {
    swap [$block findInst $name] $twin
  }
  puts [format "close: %d slew and capacitance pins listed, %d drivers to SL, %d violations left" $listed \
    [dict size $drivers] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      fail "close: $step added $name ($master); only swaps may change the layout"
    }
    set old [dict get $before $name]
    if {$old ne $master} {
      if {[footprint $old] ne [footprint $master]} {
        fail "close: $step changed $name from $old to $master, not a threshold-voltage swap"
      }
      dict set swaps $name [list $old $master]
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    fail "close: $step removed instances"
  }
  puts [format "close: %d threshold-voltage swaps, setup %.1f ps" [dict size $swaps] [worst max]]
  set limit 0
} else {
  set limit $hold_margin
}

# hold: the swaps on failing hold paths are undone until none is left on one
for {set pass 1} {$pass <= 5} {incr pass} {
  set names [swapped_on_failing min $limit]
  if {![llength $names]} break
  undo $names
  puts [format "close: pass %d, %d swaps undone for hold under %s ps, hold %.1f ps, setup %.1f ps" \
    $pass [llength $names] $limit [worst min] [worst max]]
}
if {[llength [swapped_on_failing min $limit]]} {
  fail "close: swaps still on hold paths under $limit ps after five passes"
}

set file [open $swaps_file w]
dict for {name pair} $swaps {
  puts $file "$name $pair"
}
close $file
puts [format "close: %s done: setup %.1f ps, hold %.1f ps, %d swaps, %d slew and capacitance violations" \
  $step [worst max] [worst min] [dict size $swaps] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
write_db $::env(VT_OUT)
