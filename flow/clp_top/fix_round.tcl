source flow/lib/flow.tcl
source flow/lib/rows.tcl

# one round of repair on the routed database with one corner loaded. with both loaded, clk_dram
# took the slow corner's latency up to the divider at the fast corner too, which hid hold misses
# from clk_dram into clk_core and showed false ones the other way
read_db $::env(ROUND_IN)
set corner $::env(ROUND_CORNER)
# the round's mode and name: the shift round times shift mode at the fast corner, since the
# sign-off's shift mode clocks the lanes' clk_dram through the test mux, and the channel inputs
# (pg*_rd_data into the lanes) missed hold there by up to 14.4 ps on 226 endpoints at FF on the
# third attempt's routed top, where the function mode's rounds had met it
set mode [expr {[info exists ::env(ROUND_MODE)] ? $::env(ROUND_MODE) : "func"}]
set round [expr {[info exists ::env(ROUND_NAME)] ? $::env(ROUND_NAME) : $corner}]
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
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# guides above the top routing layer go down to it. the global router sees M8 (with no capacity)
# only so that M7 stays open over the partitions, but an incremental route put a few guides there
# all the same, which the detailed router, limited to M7, refuses (DRT-0155)
proc guides_to_top_layer {} {
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $::max_layer]
  set top_level [$top getRoutingLevel]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    set high {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high $guide
      }
    }
    if {![llength $high]} continue
    incr moved
    foreach guide $high {
      set via [$guide getViaLayer]
      if {$via ne "NULL" && [$via getRoutingLevel] > $top_level} {
        set via $top
      }
      odb::dbGuide_create $net $top $via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
    }
  }
  puts "guides: $moved nets had guides above $::max_layer, now on it"
  return $moved
}

# extracted parasitics of the routed layout, one read for each corner. extraction drops the
# router's patches from the database, which then broke the repaired nets' routing, so it runs
# in a session of its own
exec env DB=$::env(ROUND_IN) SPEF=$out/fix_${round}_before.spef openroad -no_init -exit -threads $::env(THREADS) \
  flow/lib/extract.tcl > $out/fix_${round}_extract.log 2>@1
read_spef -corner $corner $out/fix_${round}_before.spef

set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
puts [format "fix: before, %s %s setup %.1f ps, hold %.1f ps" $corner $mode $setup_before $hold_before]

# the last few endpoints are repaired in place: the changed cells are legalized, the nets whose
# pins changed or moved lose their wires, and only they are routed again. a layout that already
# meets its margins passes through unchanged
set setup_margin 3
# the fast rounds keep 10 ps of hold: the slow round after them routed the whole layout again from
# its placement, and the third attempt's routed top then read -5.8 ps at FF at sign-off on
# endpoints that its fast round had left at +3.0 ps
set hold_margin [expr {$corner eq "fast" ? 10 : 3}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "fix: $electrical slew and capacitance violations"

# a lockup latch belongs beside the last flop of the chain's first domain, on that flop's clock
# leaf. placed at stitching, it was left on a long clock wire of its own (101 ps of clock slew)
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set block [ord::get_db_block]
set stray_latches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} continue
  set flop [driving_inst [[$inst findITerm D] getNet]]
  while {$flop ne "" && [string match BUF* [[$flop getMaster] getName]]} {
    set flop [driving_inst [[$flop findITerm A] getNet]]
  }
  if {$flop eq "" || ![string match SDF* [[$flop getMaster] getName]]} {
    fail "lockup latch [$inst getName] is not fed by a scan flop"
  }
  if {[[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
    lappend stray_latches $inst $flop
  }
}
puts "fix: [expr {[llength $stray_latches] / 2}] lockup latches off their clock leaf"

# a round that leaves its legalized placement to be routed again from scratch
proc route_again {reason} {
  global out round
  puts "fix: $reason: the layout is routed again from its placement"
  # the stage's driver (fix.tcl) routes it, once this session has ended
  write_db $out/fix_${round}_placed.odb
  exit
}

# setup and electrical limits are judged at the slow corner only
if {$corner ne "slow"} {
  set electrical 0
}

# the clock's groups at the slow corner in every slow round, and the balance round's plan
source flow/clp_top/balance.tcl
set balance {}
if {$corner eq "slow" && $mode eq "func"} {
  set groups [clock_groups]
  report_clock_groups $round $groups
  if {$round eq "balance"} {
    set balance [dict filter [balance_plan $groups] script {pin count} {expr {$count != 0}}]
  }
}
if {$round eq "balance" ? [dict size $balance] : \
    (($corner eq "slow" && $setup_before < $setup_margin) || $hold_before < $hold_margin || $electrical || [llength $stray_latches])} {
  # each cell's master, place and connections: a pin swap changes the last alone, and its nets
  # must be routed again, as their wires still end on the pins that they had
  proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # the balance round moves the clock's groups alone, and the repair rounds after it take the
  # paths. its layout is routed again from its placement: an incremental global route stopped on
  # the first buffer in front of a partition's clock pin (GRT-0703, no segment at the pin
  # position), since the router takes the partitions as plain obstructions only during its calls
  if {$round eq "balance"} {
    apply_balance $balance
    detailed_placement -incremental
    orient_to_rows
    check_placement -verbose
    route_again "the clock's groups were balanced"
  }

  # the global router's layers and adjustments of the routing stage
  source flow/clp_top/grt.tcl
  global_route_top -start_incremental

  set freed {}
  foreach {latch flop} $stray_latches {
    set old_net [[$latch findITerm CLK] getNet]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    # the clock buffers that fed only the latch go
    while {![llength [$old_net getITerms]] || [llength [$old_net getITerms]] == 1} {
      set driver [driving_inst $old_net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
    lappend freed $old_net
  }
  # setup with scan_en at 0 and hold with it free, as in the clock-tree stage
  # the delay cells are usable for hold alone: free during repair_design, they were taken as wire
  # repeaters (42 in the third attempt's routed top, the worst an HB1xp67 driving 25 fF)
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  if {$corner eq "slow"} {
    # slew and capacitance with scan_en and test_mode free, as in the clock-tree stage: a net
    # under case analysis is not repaired, and the clock gates' test enables of the ingress and
    # read hub read up to 464 ps of slew at sign-off on the third attempt's routed top
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose} message]} {
      puts "fix: setup repair stopped: $message"
    }
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
  }
  unset_dont_use $hold_cells
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose} message]} {
    puts "fix: hold repair stopped: $message"
  }
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }

  # only the new and resized cells are legalized: a full legalization after 2,200 hold buffers
  # moved enough neighbours that 26,703 nets lost their wires, and their incremental global
  # route ran for more than 15 minutes on one thread
  detailed_placement -incremental
  orient_to_rows
  check_placement -verbose

  # nets on changed, new or moved cells are routed again. a change of threshold voltage alone
  # keeps them: the kit's R, L and SL variants of a cell differ only in their implant layers, pins
  # and obstructions alike (read from the three LEFs), and in the second attempt's slow round 151
  # of the 220 resized cells were such swaps, whose nets made up most of the 672 routed again
  proc footprint {master location} {
    return [list [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] $location]
  }
  proc touch {net} {
    upvar touched touched
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  # a cell in place with its footprint keeps the nets whose pins it kept. where a pin changed its
  # net (a pin swap, or a load moved behind a new buffer) the old and the new net go: with every
  # net of such a cell, the second attempt's slow round routed 1,234 nets again in place of 442
  set touched {}
  set vt_swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location old_pins
      lassign $now new_master new_location new_pins
      if {[footprint $old_master $old_location] eq [footprint $new_master $new_location]} {
        if {$old_master ne $new_master} {
          incr vt_swaps
        }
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
  foreach net $freed {
    dict set touched [$net getName] $net
  }
  puts "fix: $vt_swaps cells changed their threshold voltage in place, with the wires of their unchanged pins kept"
  # a round that touches more nets than an incremental global route takes in reasonable time
  # routes the whole design again from the legalized placement, in the routing stage's script:
  # 20,032 touched nets had not ended their incremental global route after 31 minutes, where the
  # routing stage's whole global route takes about 12
  # every incremental route of 464 to 1,829 touched nets stopped on DRT-1231 (four rounds of the
  # second and third attempts), and one of 378 nets routed clean, so the bound is 400
  set reroute_limit 400
  if {[dict size $touched] > $reroute_limit} {
    route_again "[dict size $touched] nets touched, more than $reroute_limit"
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix: [dict size $touched] nets routed again"
  # as in the routing stage, the rerouted nets go on with what overflow is left after 15
  # iterations: without that the lane's incremental route stopped after two hours (GRT-0232),
  # and the top's had run for 22 minutes on one thread without an end
  global_route_top -end_incremental -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $out/congestion_fix_$round.rpt
  global_connect
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  guides_to_top_layer

  # markers left by the routing stage are searched again in every iteration, so a layout that
  # still has them gets 3 iterations, enough for the new wires, and a clean one 16
  set markers 0
  if {[file exists $out/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_drc.rpt]]
  }
  # the router can stop on a pin without access point on a net that was not touched (DRT-1231).
  # in the second attempt's slow round, freeing the named net and routing again met it on other
  # pins each time (four stops in two runs, on flops whose neighbours had not changed, after three
  # iterations over the whole die at about 6 minutes each), so the first stop routes the whole
  # layout again from its placement, which took 35 minutes in the routing stage
  set iterations [expr {$markers ? 3 : 16}]
  if {[catch {detailed_route -output_drc $out/fix_${round}_drc.rpt -droute_end_iter $iterations -verbose 1} message]} {
    route_again "detailed routing stopped ($message)"
  }
}

write_db $::env(ROUND_OUT)
if {$corner eq "slow"} {
  report_stage fix
}
