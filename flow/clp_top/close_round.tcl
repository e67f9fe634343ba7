source flow/lib/flow.tcl
source flow/lib/rows.tcl

# one round of the closing stage (close.tcl) on the routed database, with one corner and one mode
# loaded, as in the fix stage's rounds (fix_round.tcl). the closing stage differs in three ways:
# - its repairs keep the global route: the touched nets are routed again globally by an incremental
#   route, and the detailed router routes the whole layout on the guides. the fix stage's rounds
#   routed the layout again from its placement, and each such route left new misses of 5 to 30 ps
#   that no later round saw (40 slew pins at SS at sign-off on the balanced top)
# - setup paths that hold buffers made too slow get those buffers back: the fast rounds had put
#   them on hr_ready ahead of its whole fan-out, so the read hub's clock-gate enables, whose clock
#   comes about 240 ps ahead of the registers', missed setup by 70.3 ps at sign-off, where the
#   registers that needed the delay kept 31.7 ps of hold at FF
# - the fast rounds repair hold first with the nets of setup-critical paths (written by the slow
#   round) closed to the repair, so that its buffers go on the branches to the hold-critical
#   endpoints. the repair inserts at the first driver on the path whose loads miss hold, which on a
#   path from an input port is the port's own net, and it judges setup at the loaded corner only
read_db $::env(ROUND_IN)
set corner $::env(ROUND_CORNER)
set mode $::env(ROUND_MODE)
set round $::env(ROUND_NAME)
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

# extracted parasitics in a session of their own, since extraction drops the router's patches from
# the database
exec env DB=$::env(ROUND_IN) SPEF=$out/close_${round}_before.spef openroad -no_init -exit -threads $::env(THREADS) \
  flow/lib/extract.tcl > $out/close_${round}_extract.log 2>@1
read_spef -corner $corner $out/close_${round}_before.spef

# the constraints come after the parasitics: their port delays count from the register whose clock
# arrival is nearest the mean (the sign-off's at_mean_arrival), found when they are read. read
# before the parasitics, as in the fix stage's rounds, that was a register 18 ps earlier than the
# sign-off's on the balanced top, so every input path read 18 ps better there than at sign-off
# (hr_ready into the read hub's gate enables: -52.2 ps against -70.3 ps)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::corner] $side]]
}
set setup_before [worst max]
set hold_before [worst min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "close: before, %s %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $corner $mode $setup_before $hold_before $electrical]

# a round starts where setup at SS misses 3 ps or hold at FF 10 ps, and repairs setup to 20 ps and
# slew and capacitance to 20% under their limits: the full detailed route after the first trial's
# slow round took the worst setup path from +3.6 ps to -16.6 ps (a 400 um link into lane 0's write
# stage) and left 9 slew pins of the 98 repaired at a 10% margin
set setup_margin 3
set setup_target 20
set hold_margin 10
set slow_hold_margin 5
# a net on a setup path with less than this much slack at SS is closed to the fast rounds' first
# hold repair: a hold buffer takes about 30 ps at SS
set critical_slack 50
set critical_file $out/close_setup_critical.txt
if {$corner ne "slow"} {
  set electrical 0
}

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# the instances and nets of the setup paths with less than the given slack (ps, the SDC's unit),
# the worst path of each endpoint
proc setup_paths {slack_max} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    set insts {}
    set nets {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend insts [get_full_name $inst]
      }
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    lappend paths [list [get_full_name [[$path_end vertex] pin]] [$path_end slack] $insts $nets]
  }
  return $paths
}

# a hold buffer comes out: its loads go to its input net, by odb edits. the resizer's remove_buffers
# merges the global routes of the two nets, and on the routed layout, whose routes the incremental
# global route takes from the database's guides, it stopped the first slow round with GRT-0703 (no
# route segment at the buffer's pin position). the global router sees the edits and routes the
# merged net again; the parasitics estimator does not, and the merged net is left with no wire at
# all (hr_ready_buffered 0 fF, 1.9 fF estimated), so the caller estimates it from its placement.
# returns the merged net's name, or nothing where the buffer stays
proc remove_hold_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  # a buffer that drives an output port keeps it: the port's net keeps its name
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    return ""
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

set changed 0
if {($corner eq "slow" && ($setup_before < $setup_margin || $electrical || $hold_before < 0)) || ($corner eq "fast" && $hold_before < $hold_margin)} {
  set changed 1
}

if {$changed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  source flow/clp_top/grt.tcl
  global_route_top -start_incremental
  # the repairs time a net that they change on its placement estimate (a Steiner tree with the
  # layers' RC of setRC.tcl), and every other net on the extraction. left alone, repair_timing
  # chooses a source only on a layout whose every net is routed, which a slow round's layout is not
  # once the hold buffers are out or repair_design has buffered a net, and the slow rounds ran on
  # wire-load models (EST-0027 in every slow round's log, none in the fast rounds'): an inserted
  # buffer's new net had no wire, and the net it split kept its whole extracted wire. trial 6's
  # first round put a BUFx2 (hold20825) in front of the 100 um wire from hr_ready's buffer to the
  # read hub, timed as a 15 ps buffer, and it took 74 ps at SS once extracted. the global routes as
  # the source (detailed_routing) stopped repair_design with RSZ-0074 on a net that no round had
  # changed, whose loaded global route reached 1 of its 4 pins (runs/top_close.rst, trial 7)
  est::set_parasitics_src placement
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

  if {$corner eq "slow"} {
    # hold buffers on the setup paths that miss their margin come out, to be put back by the fast
    # rounds where the hold-critical endpoints branch off. the last slow round, which no fast round
    # follows, keeps every buffer
    set first [expr {$round eq "slow"}]
    # clock-gate enables that the repair cannot reach get their gates' clock later (gate_skew.tcl)
    if {$first} {
      source flow/clp_top/gate_skew.tcl
      gate_skew $setup_target
      puts [format "close: setup %.1f ps after the clock gates' skew" [worst max]]
    }
    set removed 0
    set merged {}
    set seen {}
    foreach path [expr {$first ? [setup_paths $setup_margin] : {}}] {
      foreach name [lindex $path 2] {
        if {[dict exists $seen $name] || ![regexp {^hold\d+$} $name]} continue
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        set net [remove_hold_buffer $inst]
        if {$net ne ""} {
          incr removed
          dict set merged $net 1
        }
      }
    }
    # a net merged early in a chain can be merged again later and destroyed
    set estimated 0
    foreach name [dict keys $merged] {
      if {[$block findNet $name] ne "NULL"} {
        est::estimate_parasitic_net [get_nets $name]
        incr estimated
      }
    }
    puts "close: $removed hold buffers taken off setup paths that missed $setup_margin ps, $estimated merged nets estimated"

    # slew and capacitance with the mode's case analysis kept: the fix stage has repaired the
    # scan enable's tree with scan_en free, and every incremental detailed route of a round that
    # gave flops' SE pins new nets stopped on one of those pins (DRT-1231), while the flops stood
    # where they were
    repair_design -slew_margin 20 -cap_margin 20
    set keep [expr {$first ? {} : {-skip_buffer_removal}}]
    if {[catch {repair_timing -setup -setup_margin $setup_target -skip_gate_cloning {*}$keep -verbose} message]} {
      puts "close: setup repair stopped: $message"
    }
    # hold at SS: the clock gates' skew takes its delay off the hold of the paths into the gates'
    # registers (34 to 45 ps at SS on trial 5's database), and no fast round looks at SS
    # the nets of setup paths under 50 ps stay closed to it, as in the fast rounds' first repair,
    # so that its buffers go on the branches to the gated registers and not on the enables' nets
    # (skid_valid feeds both the skid's input select and the check and main gates' enables)
    set hold_slow [worst min]
    if {$hold_slow < $slow_hold_margin} {
      set closed {}
      foreach path [setup_paths $critical_slack] {
        foreach name [lindex $path 3] {
          dict set closed $name 1
        }
      }
      set names [lmap name [dict keys $closed] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
      set closed [expr {[llength $names] ? [get_nets $names] : {}}]
      puts "close: [llength $closed] setup-critical nets closed to the hold repair at SS"
      if {[llength $closed]} {
        set_dont_touch $closed
      }
      unset_dont_use $hold_cells
      if {[catch {repair_timing -hold -hold_margin $slow_hold_margin -setup_margin $setup_target \
          -max_buffer_percent 5 -verbose} message]} {
        puts "close: hold repair at SS stopped: $message"
      }
      set_dont_use $hold_cells
      if {[llength $closed]} {
        unset_dont_touch $closed
      }
      puts [format "close: hold at SS %.1f ps, %.1f ps after its repair" $hold_slow [worst min]]
    }
  } else {
    unset_dont_use $hold_cells
    # first the repair with the setup-critical nets closed, then the endpoints still open with all
    # nets free, since hold has no other remedy
    set critical {}
    if {[file exists $critical_file]} {
      set file [open $critical_file]
      foreach name [split [string trim [read $file]] \n] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
          lappend critical $name
        }
      }
      close $file
    }
    puts "close: [llength $critical] setup-critical nets closed to the first hold repair"
    if {[llength $critical]} {
      set_dont_touch [get_nets $critical]
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose} message]} {
      puts "close: hold repair stopped: $message"
    }
    if {[llength $critical]} {
      unset_dont_touch [get_nets $critical]
    }
    set hold_first [worst min]
    puts [format "close: hold %.1f ps after the repair with the setup-critical nets closed" $hold_first]
    if {$hold_first < $hold_margin} {
      if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose} message]} {
        puts "close: hold repair stopped: $message"
      }
    }
  }

  # only the new and changed cells are legalized
  detailed_placement -incremental
  orient_to_rows
  check_placement -verbose

  # nets of new, moved or resized cells lose their wires. a change of threshold voltage alone keeps
  # them (the kit's R, L and SL cells share their pins and obstructions), and a cell in place keeps
  # the nets of the pins that kept their net
  proc footprint {master location} {
    return [list [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] $location]
  }
  proc touch {net} {
    upvar touched touched
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  set touched {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_cells
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location old_pins
      lassign $now new_master new_location new_pins
      if {[footprint $old_master $old_location] eq [footprint $new_master $new_location]} {
        dict for {pin new_net} $new_pins {
          set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
          if {$old_net ne $new_net} {
            touch [$block findNet $old_net]
            touch [$block findNet $new_net]
          }
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  puts "close: $changed_cells cells new or changed, [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # the touched nets are routed again globally, and every other net keeps its guides
  global_route_top -end_incremental -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $out/close_${round}_congestion.rpt
  global_connect
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  source flow/clp_top/guides.tcl
  guides_to_top_layer

  # every wire comes off and the detailed router routes the whole layout on the guides. an
  # incremental detailed route stopped in every trial on the scan enable of a flop that had not
  # changed (DRT-1231), and a second detailed_route in the same session kept the first one's
  # 3,889 violations through all of its 64 iterations
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "close: wires of $cleared nets taken off, routed again on their guides"
  set drc_report $out/close_${round}_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
  }
  puts "close: $violations violations after detailed routing"
}

# the slow round writes the nets of the setup-critical paths for the fast rounds
if {$corner eq "slow" && $mode eq "func"} {
  set nets {}
  foreach path [setup_paths $critical_slack] {
    foreach name [lindex $path 3] {
      dict set nets $name 1
    }
  }
  set file [open $critical_file w]
  puts $file [join [dict keys $nets] \n]
  close $file
  puts "close: [dict size $nets] nets on setup paths under $critical_slack ps written for the fast rounds"
}

write_db $::env(ROUND_OUT)
if {$changed && $violations} {
  fail "close: round $round left $violations routing violations ($drc_report)"
}
puts [format "close: round %s done (%s)" $round [expr {$changed ? "repaired and routed" : "unchanged"}]]
