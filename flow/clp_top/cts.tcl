source flow/lib/flow.tcl
source flow/lib/scan.tcl

read_db $out/place.odb

# slow and fast corners in one session, so that repair sees setup and hold together;
# the SRAMs have one view, read into both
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
read_constraints func
source $platform/setRC.tcl

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# an SRAM on the register tree's root net gets a macro tree of its own, which ran ahead of
# the flops; its clock pin is taken off here and joined to the register tree after it is built
set sram_clocks {}
foreach inst [instances_of fakeram*] {
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# the tree builder rewires the clock pins of the kept clock gates and synchronizer flops, and
# the resizer buffers scan_en only with all its loads free, so they are released until then.
# while the tree is built they are held in place, since the builder clones a movable clock
# gate for each distant group of its registers
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
    $inst setPlacementStatus FIRM
  }
}

# the level's own tree
source flow/$design/clock.tcl

foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# the clock buffers below a net, through buffers only
proc tree_buffers {root} {
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# each SRAM gets a buffer of its own beside its clock pin, fed from the input of the nearest
# register leaf buffer, so that it sits at the leaves' level without loading a leaf
set block [ord::get_db_block]
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 1e12
  foreach buffer [tree_buffers $root] {
    set registers 0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $buffer
    }
  }
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  if {$nearest eq ""} {
    [$buffer findITerm A] connect $root
  } else {
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on its own buffer beside %s" $name [expr {$nearest eq "" ? [$root getName] : [$nearest getName]}]]
}
detailed_placement
global_connect

# the chains follow the clock leaves; the chain list of this stage stands for the layout from here on
set synchronizers [split [string trim [exec cat $out/synchronizers.txt]] \n]
scan_restitch_by_leaf $out/scan_chains.txt $out/scan_chains_cts.txt $synchronizers $scan_first_port

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# a partition's registers sit behind its clock pins by the insertion delay of its slow view
set block_insertion {}
foreach name $blocks {
  set file [open build/flow/$name/${name}_SS.lib]
  set view [read $file]
  close $file
  foreach {match pin delay} [regexp -all -inline {pin\("(\w+?)"\) \{\s*direction : input;\s*clock : true;.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view] {
    dict set block_insertion $name $pin $delay
  }
}
puts "cts: insertion delays of the partitions $block_insertion"

# latency of each register clock pin at the slow corner, by database pin; a partition's clock
# pin counts with its insertion delay
proc sink_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL"} {
        dict set found $iterm [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::block_insertion $master]} continue
    dict for {name delay} [dict get $::block_insertion $master] {
      set pin [get_pins [$inst getName]/$name]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners slow]} {
          dict set found [$inst findITerm $name] [expr {[dict get $corners slow] * 1e12 + $delay}]
        }
      }
    }
  }
  return $found
}

# the output net of a clock buffer, clock gate or clock mux
proc clock_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# register clock pins below a net with their latencies, through the clock network's cells
proc sinks_below {net latencies} {
  set sinks {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[dict exists $latencies $pin]} {
        dict set sinks $pin [dict get $latencies $pin]
        continue
      }
      set below [clock_output [$pin getInst]]
      if {$below ne "NULL" && ![dict exists $seen $below]} {
        dict set seen $below 1
        lappend pending $below
      }
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one pass from the roots down: a subtree that is late as a whole loses a delay buffer of the
# builder's balancer, one that is early as a whole gets a buffer in front of it
proc balance_pass {roots target step} {
  set latencies [sink_latencies]
  set changes 0
  set pending $roots
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[dict exists $latencies $pin] || [[$inst getMaster] isBlock]} continue
      set below [clock_output $inst]
      if {$below eq "NULL"} continue
      set sinks [sinks_below $below $latencies]
      if {![llength $sinks]} continue
      set partitions 0
      foreach sink [dict keys $sinks] {
        if {[[[$sink getInst] getMaster] isBlock] && [dict exists $::block_insertion [[[$sink getInst] getMaster] getName]]} {
          incr partitions
        }
      }
      set offset [expr {[mean [dict values $sinks]] - $target}]
      if {$partitions} {
        # a branch that reaches a partition moves with it and is only looked into
        lappend pending $below
      } elseif {$offset > 0.6 * $step && [string match delaybuf* [$inst getName]]} {
        puts [format "balance: %s removed, %d registers %.1f ps late" [$inst getName] [dict size $sinks] $offset]
        remove_buffers [get_cells [$inst getName]]
        incr changes
      } elseif {$offset < -0.6 * $step} {
        # at most max_balance_buffers a pass: a subtree's mean hides its spread, and larger steps
        # overshot the far registers of a 1 mm strip by 370 ps
        set count [expr {min($::max_balance_buffers, max(1, round(-$offset / $step)))}]
        puts [format "balance: %s delayed by %d buffers, %d registers %.1f ps early" [$inst getName] $count [dict size $sinks] [expr {-$offset}]]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins [$pin getName /]] \
            -buffer_name balancebuf -net_name balancenet
        }
        incr changes
      } else {
        lappend pending $below
      }
    }
  }
  return $changes
}

# the builder's balancer pads gated subtrees in whole buffers and overshoots, so the tree is
# evened out from the clock ports down, clk_dram with clk_core since their edges coincide
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
      lappend roots [$port getNet]
    }
  }
}
# a partition's clock pins are padded up to the latest of them, counted with their insertion
# delays, so that every partition and both its clocks see one edge
for {set pass 0} {[dict size $block_insertion] && $pass < 3} {incr pass} {
  set pins {}
  dict for {pin latency} [sink_latencies] {
    if {[dict exists $block_insertion [[[$pin getInst] getMaster] getName]]} {
      dict set pins $pin $latency
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set changes 0
  dict for {pin latency} $pins {
    set count [expr {round(($latest - $latency) / $balance_step)}]
    if {$count < 1} continue
    puts [format "balance: %s/%s delayed by %d buffers, %.1f ps early" [[$pin getInst] getName] [[$pin getMTerm] getName] $count [expr {$latest - $latency}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$pin getName /]] \
        -buffer_name balancebuf -net_name balancenet
    }
    incr changes
  }
  if {!$changes} break
  detailed_placement
  estimate_parasitics -placement
}

# the target is a percentile of all registers, set by the level; at the top it is the mean
# arrival at the partitions' registers, which are most of the design
set latencies [sink_latencies]
set ordered [lsort -real [dict values $latencies]]
set target [lindex $ordered [expr {int([llength $ordered] * $balance_percentile / 100.0)}]]
if {[dict size $block_insertion]} {
  set inside {}
  dict for {pin latency} $latencies {
    if {[dict exists $block_insertion [[[$pin getInst] getMaster] getName]]} {
      lappend inside $latency
    }
  }
  set target [mean $inside]
}
puts [format "balance: target %.1f ps" $target]
set max_balance_buffers 6
for {set pass 0} {$pass < 8} {incr pass} {
  if {![balance_pass $roots $target $balance_step]} break
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair also covers shift, so scan_en is left free here: its net gets its buffers and the
# paths through SI their hold. the SRAM inputs want 50 ps of hold at every corner, which the
# freed delay cells give cheaply
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
foreach inst $kept {
  $inst setDoNotTouch 1
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# the top's tree leaves its registers spread over several hundred ps against the partitions'
# registers, and hold repair against that spread took 20,000 buffers without converging (with
# scan_en held at 0 as well as free). they crowded the bands until global routing overflowed by
# 50,000, so this pass repairs setup only and leaves hold to the sign-off run's list
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose} message]} {
  puts "cts: repair stopped: $message"
}

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/cts_hold.rpt
write_db $out/cts.odb
report_stage cts
