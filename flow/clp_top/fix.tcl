source flow/lib/flow.tcl

read_db $out/route.odb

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
exec env DB=$out/route.odb SPEF=$out/fix_before.spef openroad -no_init -exit -threads $::env(THREADS) \
  flow/lib/extract.tcl > $out/fix_extract.log 2>@1
read_spef -corner slow $out/fix_before.spef
read_spef -corner fast $out/fix_before.spef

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

# the last few endpoints are repaired in place: the changed cells are legalized, the nets whose
# pins changed or moved lose their wires, and only they are routed again. a layout that already
# meets its margins passes through unchanged
set setup_margin 3
set hold_margin 3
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

if {$slow_setup < $setup_margin || $electrical || [llength $stray_latches]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # the top gives the global router an empty M8, as in its routing stage
  set global_top $max_layer
  if {[llength $blocks]} {
    set global_top M8
    set_global_routing_layer_adjustment M8 1.0
  }
  set_routing_layers -signal $min_layer-$global_top -clock M4-$max_layer
  global_route -start_incremental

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
  # setup only with scan_en at 0, as in the clock-tree stage
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_design -slew_margin 10 -cap_margin 10
  if {[catch {repair_timing -setup -setup_margin $setup_margin -verbose} message]} {
    puts "fix: repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose

  # nets on changed, new or moved cells are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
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
  detailed_route -output_drc $out/fix_drc.rpt -droute_end_iter 64 -verbose 1
}

write_db $out/fix.odb
report_stage fix
