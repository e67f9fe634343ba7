source flow/lib/flow.tcl
source flow/lib/rows.tcl
source flow/lib/port_skew.tcl

# a round reads the routed database, and a later round the fix stage's own output
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set fix_input [expr {$round > 1 ? "$out/fix.odb" : "$out/route.odb"}]
puts "fix: round $round on $fix_input"
read_db $fix_input

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [cell_libs $lib_corner $vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner build/flow/$block/${block}_$lib_corner.lib
  }
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# extracted parasitics of the routed layout, one read for each corner. extraction drops the
# router's patches from the database, which then broke the repaired nets' routing, so it runs
# in a session of its own
exec env DB=$fix_input SPEF=$out/fix_before.spef openroad -no_init -exit -threads $::env(THREADS) \
  flow/lib/extract.tcl > $out/fix_extract.log 2>@1
read_spef -corner slow $out/fix_before.spef
read_spef -corner fast $out/fix_before.spef

# a cell's master, place and the nets on its pins: a pin swap by setup repair changes only the
# order of the last, and the swapped nets' wires, which still end on the old pins, must be routed
# again
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

proc repair_timing_kept {} {
  global setup_margin hold_margin out
  set kept {}
  set kept_cells {}
  set skip {}
  while {[catch {repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$skip -verbose} message]} {
    # the net of the stop is the last one that the stage's log names
    set net [lindex [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} [exec cat $out/fix.log]] end]
    if {![string match *RSZ-0074* $message] || $net eq "" || $net in $kept || [llength $kept] >= 8} {
      fail "repair_timing stopped: $message"
    }
    # the net and its cells kept were not enough: ECO 2's round 2 at a 20 ps margin stopped on
    # net1643 again, whose driver is a buffer that buffer removal still judged. the repair after a
    # stop runs without buffer removal; it then stopped on two other nets in turn, each kept, and
    # ended (runs/eco2_margin.rst)
    set cells [get_cells -of_objects [get_nets $net]]
    set skip -skip_buffer_removal
    puts "fix: repair_timing stopped on net $net (RSZ-0074): the net and its [llength $cells] cells are kept from the repair, which runs again without buffer removal"
    set_dont_touch [get_nets $net]
    set_dont_touch $cells
    lappend kept $net
    lappend kept_cells {*}$cells
  }
  if {[llength $kept]} {
    unset_dont_touch [get_nets $kept]
    unset_dont_touch $kept_cells
  }
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $figures
}

lassign [slack_figures] slow_setup slow_hold fast_setup fast_hold
puts [format "fix: before, setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" $slow_setup $slow_hold $fast_hold]

# port registers whose clock arrives far from the mean move to a leaf near it
set port_pins [port_register_pins]
set port_moves [plan_port_register_moves [port_skew_report before $port_pins]]

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# repair_design finds these misses on the extracted parasitics but sizes its cure on its own
# estimate of the wire: 8 fF for a net that spans 48 um, which routing took 199 um round
# (37.8 fF). it also can't upsize an AOI21x1 or a scan flop, so it leaves such nets as they
# are. every signal net over its slew or capacitance limit at the slow corner gets a buffer
# beside its driver instead, which takes the routed wire
proc overloaded_nets {} {
  tee -quiet -variable ::check_log {report_check_types -max_slew -max_capacitance -violators -corner slow}
  set nets {}
  foreach line [split $::check_log \n] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set clocked 0
    foreach pin [get_pins -of_objects $net] {
      if {[sta::is_clock $pin]} {
        set clocked 1
      }
    }
    if {!$clocked && [driving_inst [sta::sta_to_db_net $net]] ne ""} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}
set overloaded [overloaded_nets]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "fix: $electrical slew and capacitance violations, [llength $overloaded] signal nets over their limits"

# clock slew is judged at sign-off against 60 ps, which no constraint gives the flow. the
# rebuilt lane's request registers by the south ports sat on leaves whose routed wire took them
# to 150 ps, so register clock pins over the limit at the slow corner are gathered by leaf
set clock_slew_limit 60.0
# an ECO layout's clock tree is frozen (the sign-off's frozen check): with FROZEN_TREE=1 the stage
# adds no clock buffer, and register clock pins over the limit at the slow corner are reported but
# give no further round, since no repair here may change the tree
set frozen_tree [expr {[info exists ::env(FROZEN_TREE)] && $::env(FROZEN_TREE) eq "1"}]
proc slow_clock_pins {limit} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}
set slow_leaves [slow_clock_pins $clock_slew_limit]
set slow_clock [llength [concat {*}[dict values $slow_leaves]]]
puts "fix: $slow_clock register clock pins over $clock_slew_limit ps of slew on [dict size $slow_leaves] leaves"

# the last few endpoints are repaired in place: the changed cells are legalized, the nets whose
# pins changed or moved lose their wires, and only they are routed again. a layout that already
# meets its margins passes through unchanged
# hold keeps 10 ps: the lane with spares left this stage at +2.3 ps at FF and missed sign-off by
# 3.0 ps at FF and 1.1 ps at TT, which this stage does not load
set setup_margin 3
set hold_margin 10
# an ECO lane's stage takes its setup margin from FIX_SETTINGS, by ECO (flow/clp_lane/fix_eco.tcl)
if {[info exists ::env(FIX_SETTINGS)]} {
  source $::env(FIX_SETTINGS)
  set setup_margin [dict get $eco_setup_margin $::env(ECO)]
}
puts "fix: setup margin $setup_margin ps, hold margin $hold_margin ps"

# a lockup latch belongs beside the last flop of the chain's first domain, on that flop's clock
# leaf. placed at stitching, it was left on a long clock wire of its own (101 ps of clock slew)
proc stray_latches {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lockup_latch} continue
    set flop [driving_inst [[$inst findITerm D] getNet]]
    while {$flop ne "" && [string match BUF* [[$flop getMaster] getName]]} {
      set flop [driving_inst [[$flop findITerm A] getNet]]
    }
    if {$flop eq "" || ![string match SDF* [[$flop getMaster] getName]]} {
      fail "lockup latch [$inst getName] is not fed by a scan flop"
    }
    if {[[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      lappend found $inst $flop
    }
  }
  return $found
}
set block [ord::get_db_block]
puts "fix: [expr {[llength [stray_latches]] / 2}] lockup latches off their clock leaf"

# a clock net left without loads goes, with the buffers above it that fed nothing else
proc prune_clock_branch {net} {
  while {[llength [$net getITerms]] <= 1} {
    set driver [driving_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $net
}

set changed [expr {$slow_setup < $setup_margin || min($slow_hold, $fast_hold) < $hold_margin || $electrical ||
  ($slow_clock && !$frozen_tree) || [llength $port_moves] || [llength [stray_latches]]}]
# the router's violations: the last count in its log, and the entries of its report. a log
# without a count is not read as clean
proc route_violations {log_file report} {
  set log [open $log_file]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $log]]
  close $log
  if {![llength $counts]} {
    fail "no violation count in $log_file"
  }
  set entries 0
  if {[file exists $report]} {
    set entries [regexp -all -line {^\s*violation type} [exec cat $report]]
  }
  return [expr {max([lindex $counts end], $entries)}]
}
set routed_apart 0
if {$changed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # the top gives the global router an empty M8, as in its routing stage
  set global_top $max_layer
  if {[llength $blocks]} {
    set global_top M8
    set_global_routing_layer_adjustment M8 1.0
  }
  set_routing_layers -signal $min_layer-$global_top -clock M4-$max_layer
  global_route -start_incremental

  # both clock nets of a moved register are routed again, and a leaf left empty goes
  set freed {}
  set vacated {}
  foreach {iterm net} $port_moves {
    dict set vacated [[$iterm getNet] getName] [$iterm getNet]
    lappend freed $net
    $iterm disconnect
    $iterm connect $net
  }
  dict for {name net} $vacated {
    lappend freed [prune_clock_branch $net]
  }

  # a latch follows its flop, also where the flop has just moved
  foreach {latch flop} [stray_latches] {
    set old_net [[$latch findITerm CLK] getNet]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    lappend freed [prune_clock_branch $old_net]
  }

  # the buffers for the overloaded nets are kept from the repairs below, which judge their nets
  # without wires. a net with many loads is split: each half of its loads, taken west to east, gets a buffer at
  # its centre. a buffer beside the driver serves a long net of few loads, but a BUFx5 driving 51
  # loads over 21 um kept them at 333 ps of slew, and the same net with a BUFx12f for its driver
  # went to 597 ps
  set slew_buffers {}
  set split 0
  foreach net $overloaded {
    set db_net [sta::sta_to_db_net $net]
    set driver [driving_inst $db_net]
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getName /]]
      }
    }
    if {[llength $loads] > 8} {
      set loads [lsort -integer -index 0 $loads]
      set half [expr {[llength $loads] / 2}]
      foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set sx 0
        set sy 0
        set pins {}
        foreach load $group {
          lassign $load x y name
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          lappend pins [get_pins $name]
        }
        set cx [microns [expr {$sx / [llength $group]}]]
        set cy [microns [expr {$sy / [llength $group]}]]
        lappend slew_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
          -location [list $cx $cy] -buffer_name slew_buffer -net_name slew_net]
      }
      incr split
      continue
    }
    lassign [$driver getLocation] x y
    lappend slew_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net \
      -location [list [microns $x] [microns $y]] -buffer_name slew_buffer -net_name slew_net]
  }
  puts "fix: [llength $slew_buffers] buffers for overloaded nets, $split of the nets split in two"

  # the slow flops of a leaf get a clock buffer of their own at their centre, which takes the
  # long wire off them for one buffer's delay; the repairs below see its effect on hold. pins
  # are looked up one at a time, since a list of the database's escaped names is escaped twice
  # the leaves are taken afresh, since a port register may have moved to another leaf above
  set current {}
  if {!$frozen_tree} {
    foreach iterm [concat {*}[dict values $slow_leaves]] {
      dict lappend current [[$iterm getNet] getName] $iterm
    }
  }
  dict for {leaf iterms} $current {
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [$iterm getName /]]
    }
    set cx [microns [expr {$sx / [llength $iterms]}]]
    set cy [microns [expr {$sy / [llength $iterms]}]]
    set old_net [[lindex $iterms 0] getNet]
    lappend slew_buffers [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
      -location [list $cx $cy] -buffer_name clock_slew_buffer -net_name clock_slew_net]
    if {[[lindex $iterms 0] getNet] eq $old_net} {
      fail "no clock buffer went in on $leaf"
    }
    [[lindex $iterms 0] getNet] setSigType CLOCK
  }
  puts "fix: [dict size $current] clock buffers beside slow flops"
  if {[llength $slew_buffers]} {
    set_dont_touch $slew_buffers
  }

  # the hold cells are freed after repair_design, which otherwise takes an HB1xp67 as a wire
  # buffer (one left the lane's drain_data[78] loads at 335 ps of slew once routed)
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  # rebuffering builds a net's tree from its global route; on ECO 2's layout the second round's
  # repair stopped on a net whose route reached 1 of its 7 pins (RSZ-0074, net1643), with two
  # different patches. such a net is kept from the repair (dont_touch) and the repair runs on
  repair_timing_kept
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $slew_buffers]} {
    unset_dont_touch $slew_buffers
  }

  # only new and changed cells are placed, in the nearest gaps. a full legalization shifted 380
  # cells along the lane's packed south rows for two buffers there, and the port region's
  # reroute then stopped at 548 violations
  detailed_placement -incremental
  orient_to_rows
  check_placement -verbose

  # nets on changed, new or moved cells, and on cells whose pins swapped their nets, are routed
  # again. a load moved onto a new buffer's net keeps its other wires: the buffer's nets are routed
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    set again [expr {![dict exists $before $name]}]
    if {!$again} {
      lassign [dict get $before $name] master location pins
      set again [expr {$master ne [lindex $now 0] || $location ne [lindex $now 1] ||
        ($pins ne [lindex $now 2] && [lsort $pins] eq [lsort [lindex $now 2]])}]
    }
    if {$again} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net $freed {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $out/congestion_fix.rpt
  global_connect
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

  # the router can stop on a pin without access point on a net that was not touched (DRT-1231).
  # freeing the named nets and routing again in the same session left 24 violations on ECO 2's
  # layout (round 2 under 6fbe03d), so those nets lose their wires and the layout is routed in a
  # session of its own, as the top's rounds do; so is a layout that the router leaves with a
  # violation. a violation left after two such sessions stops the stage
  file delete -force $out/fix_drc.rpt
  set route_log $out/fix_${round}_route.log
  if {[catch {tee -file $route_log [list detailed_route -output_drc $out/fix_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    set log [open $route_log]
    set text [read $log]
    close $log
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]]
    set rerouted 0
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr rerouted
    }
    if {!$rerouted} {
      fail "detailed routing stopped: $message"
    }
    puts "fix: detailed routing stopped ($message): $rerouted nets lose their wires, and the layout is routed in a session of its own"
    set routed_apart 1
  } else {
    set violations [route_violations $route_log $out/fix_drc.rpt]
    if {$violations} {
      puts "fix: $violations violations after detailed routing: the layout is routed again in a session of its own"
      set routed_apart 1
    }
  }
  if {$routed_apart} {
    write_db $out/fix_${round}_unrouted.odb
    set route_in $out/fix_${round}_unrouted.odb
    for {set attempt 1} {1} {incr attempt} {
      set route_log $out/fix_${round}_route_$attempt.log
      exec env ROUTE_IN=$route_in ROUTE_OUT=$out/fix.odb ROUTE_DRC=$out/fix_drc.rpt \
        openroad -no_init -exit -threads $::env(THREADS) flow/lib/fix_route.tcl > $route_log 2>@1
      set violations [route_violations $route_log $out/fix_drc.rpt]
      puts "fix: detailed routing in a session of its own ($route_log): $violations violations"
      if {!$violations} break
      if {$attempt == 2} {
        fail "$violations violations after detailed routing in two sessions of its own"
      }
      set route_in $out/fix.odb
    }
  }
}

# the routed layout; a round routed in a session of its own has written it there
if {!$routed_apart} {
  write_db $out/fix.odb
}

# the figures after the fix, on the repaired layout's own extraction
if {$changed} {
  exec env DB=$out/fix.odb SPEF=$out/fix_after.spef openroad -no_init -exit -threads $::env(THREADS) \
    flow/lib/extract.tcl > $out/fix_extract_after.log 2>@1
  read_spef -corner slow $out/fix_after.spef
  read_spef -corner fast $out/fix_after.spef
  lassign [slack_figures] slow_setup slow_hold fast_setup fast_hold
  puts [format "fix: after, setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" $slow_setup $slow_hold $fast_hold]
  port_skew_report after [port_register_pins]
  set slow_clock_after [llength [concat {*}[dict values [slow_clock_pins $clock_slew_limit]]]]
  set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + ($frozen_tree ? 0 : $slow_clock_after)}]
  if {$frozen_tree} {
    puts "fix: after, $electrical_after slew and capacitance violations; $slow_clock_after register clock pins over $clock_slew_limit ps, left to the frozen tree"
  } else {
    puts "fix: after, $electrical_after slew and capacitance violations, $slow_clock_after of them register clock pins over $clock_slew_limit ps"
  }
  report_check_types -max_slew -max_capacitance -violators -corner slow
}
report_stage fix

# nets that the round's own changes left over a limit, or a negative slack, get another round on
# the repaired layout's extraction, up to three rounds in all: after one round the rebuilt lane
# kept 31 pins at up to 333 ps of slew against 320 ps, none of them on a net over its limit before
if {$changed && ($electrical_after || min($slow_setup, $slow_hold, $fast_hold) < 0) && $round < 3} {
  puts [format "fix: round %d for %d slew and capacitance violations, setup %.1f ps, hold %.1f ps" \
    [expr {$round + 1}] $electrical_after $slow_setup [expr {min($slow_hold, $fast_hold)}]]
  exec env FIX_ROUND=[expr {$round + 1}] openroad -no_init -exit -threads $::env(THREADS) flow/lib/fix.tcl >@stdout 2>@1
}
