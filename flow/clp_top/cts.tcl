source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/clp_top/scan_clusters.tcl
source flow/lib/port_skew.tcl

read_db $out/place.odb

# the slow corner alone: with the fast one in the same session, clk_dram, generated at the
# divider's gate, took latencies that mixed the corners (86 ps early at the slow corner at the
# lane's pin), and the partitions' clk_core pins were padded to that. hold is repaired in
# sessions of one corner each below
define_corners slow
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs SS $vts] {
  read_liberty -corner slow $lib
}
foreach block $blocks {
  read_liberty -corner slow build/flow/$block/${block}_SS.lib
}
set_dont_use $dont_use
read_constraints func
source $platform/setRC.tcl

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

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

detailed_placement
global_connect

# the chains follow the clusters and their leaves; the chain list of this stage stands for the
# layout from here on
set synchronizers [split [string trim [exec cat $out/synchronizers.txt]] \n]
scan_stitch_clusters $out/scan_chains.txt $out/scan_chains_cts.txt $synchronizers $clusters \
  {lane0 lane1 centre host remap read_hub lane2 lane3} $scan_first_port
write_db $out/cts_tree.odb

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

# slow-corner clock arrival on a net, at its first load
proc net_arrival {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set vertex [lindex [[get_pins [$pin getName /]] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {[dict exists $corners slow]} {
        return [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return 0.0
}

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# the branches below a root, each with the pin where it can be delayed as a whole and its
# registers' mean arrival: the clock gates and the buffers of the free registers
proc cluster_branches {root latencies} {
  set branches {}
  set pending [list [clock_output $root]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_clock_gate $inst] || [string match *_branch_* [$inst getName]]} {
        set values [dict values [sinks_below [clock_output $inst] $latencies]]
        if {[llength $values]} {
          lappend branches [list $pin [mean $values] [llength $values]]
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [clock_output $inst]
      }
    }
  }
  return $branches
}

# the branch entries below a net of a root's tree, through the tree's buffers
proc entries_below {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[is_clock_gate $inst] || [string match *_branch_* [$inst getName]]} {
      lappend found $pin
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[entries_below [clock_output $inst]]
    }
  }
  return $found
}

proc delay_pin {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins [$pin getName /]] \
      -buffer_name branchdelaybuf -net_name branchdelaynet
  }
}

# every branch is delayed up to the latest branch of its root, so that the gated and free
# registers below a root share one arrival, and the divider's branch to divider_lead ahead of it.
# the delay that all branches below a buffer of the tree need goes in front of that buffer, from
# the top down, and the rest in front of each branch
for {set pass 0} {$pass < 2} {incr pass} {
  set latencies [sink_latencies]
  set changes 0
  foreach root $cluster_roots {
    set branches [cluster_branches $root $latencies]
    if {[llength $branches] < 2} continue
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
    set needs {}
    foreach branch $branches {
      lassign $branch entry arrival registers
      set target [expr {[string match *_branch_divider [[$entry getInst] getName]] ? $latest - $divider_lead : $latest}]
      dict set needs $entry [expr {max(0, int(round(($target - $arrival) / $balance_step)))}]
    }
    set added 0
    set pending [list [clock_output $root]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [dict exists $needs $pin]} continue
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set below [lmap entry [entries_below [clock_output $inst]] {
          expr {[dict exists $needs $entry] ? $entry : [continue]}
        }]
        if {![llength $below]} continue
        set shared [tcl::mathfunc::min {*}[lmap entry $below {dict get $needs $entry}]]
        if {$shared > 0} {
          delay_pin $pin $shared
          incr added $shared
          foreach entry $below {
            dict incr needs $entry [expr {-$shared}]
          }
        }
        lappend pending [clock_output $inst]
      }
    }
    dict for {entry count} $needs {
      if {$count > 0} {
        delay_pin $entry $count
        incr added $count
      }
    }
    if {$added} {
      puts [format "balance: %d branches of %s, latest %.1f ps, %d delay buffers" [llength $branches] [$root getName] $latest $added]
      incr changes
    }
  }
  if {!$changes} break
  detailed_placement
  estimate_parasitics -placement
}

# each root against its partition's registers: how early its registers are on average, with
# their count, earliest and latest arrival
proc root_offsets {} {
  set latencies [sink_latencies]
  set offsets {}
  foreach root $::cluster_roots {
    regexp {^(.*)_(clk_core|clk_dram)_root$} [$root getName] match partition clock
    set target [dict get $latencies [[[ord::get_db_block] findInst $partition] findITerm $clock]]
    set values [dict values [sinks_below [clock_output $root] $latencies]]
    if {![llength $values]} continue
    dict set offsets $root [list [expr {$target - [mean $values]}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
  return $offsets
}

# the cluster of a branch entry: a clock gate's from the cluster query, a free part's by its name
proc branch_cluster {inst} {
  if {[regexp {^(.*)_(clk_core|clk_dram)_branch_\w+$} [$inst getName] match cluster]} {
    return $cluster
  }
  return [dict get $::clusters $inst]
}

# each cluster's registers, by their branches, against their partition's registers
proc cluster_report {} {
  set latencies [sink_latencies]
  set values {}
  set targets {}
  foreach root $::cluster_roots {
    regexp {^(.*)_(clk_core|clk_dram)_root$} [$root getName] match partition clock
    set target [dict get $latencies [[[ord::get_db_block] findInst $partition] findITerm $clock]]
    foreach entry [entries_below [clock_output $root]] {
      set inst [$entry getInst]
      set key [list [branch_cluster $inst] $clock]
      dict lappend values $key {*}[dict values [sinks_below [clock_output $inst] $latencies]]
      dict set targets $key $target
    }
  }
  dict for {key list} $values {
    puts [format "cluster: %s %s, %d registers from %.1f to %.1f ps, mean %.1f, target %.1f" {*}$key [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [mean $list] [dict get $targets $key]]
  }
}

# a root is delayed as a whole. the delay that every root on one spine stage needs goes in front
# of all of them, where their registers share it; a root whose registers come late is fed from an
# earlier stage of its spine
for {set pass 0} {$pass < 3} {incr pass} {
  set offsets [root_offsets]
  set needs {}
  set changes 0
  dict for {root figures} $offsets {
    set early [lindex $figures 0]
    set feed [[$root findITerm A] getNet]
    if {$early < -0.6 * $balance_step} {
      set driver [driving_inst $feed]
      if {[string match *_spine_* [$driver getName]]} {
        # up the spine by as many stages as the registers are late
        regexp {^(.*)_(clk_core|clk_dram)_root$} [$root getName] match partition clock
        set nets [dict get $spine_nets $partition $clock]
        set index [lsearch -exact $nets $feed]
        set arrival [net_arrival $feed]
        while {$index > 0 && $arrival - [net_arrival [lindex $nets $index]] < -$early - 0.5 * $balance_step} {
          incr index -1
        }
        [$root findITerm A] disconnect
        [$root findITerm A] connect [lindex $nets $index]
        estimate_parasitics -placement
        puts [format "balance: %s %.1f ps late, fed from %s" [$root getName] [expr {-$early}] [[lindex $nets $index] getName]]
        incr changes
      } elseif {[string match clusterdelay* [$driver getName]]} {
        remove_buffers [get_cells [$driver getName]]
        puts [format "balance: %s %.1f ps late, one delay buffer removed" [$root getName] [expr {-$early}]]
        incr changes
      }
      continue
    }
    set count [expr {int(round($early / $balance_step))}]
    if {$count >= 1} {
      dict lappend needs $feed [list $root $count]
    }
  }
  dict for {feed group} $needs {
    set shared [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]]
    if {[llength $group] > 1 && $shared > 0} {
      set pins [get_pins [lmap entry $group {string cat [[lindex $entry 0] getName] /A}]]
      for {set i 0} {$i < $shared} {incr i} {
        insert_buffer -buffer_cell $balance_buffer -load_pins $pins -buffer_name clusterdelaybuf -net_name clusterdelaynet
      }
      puts [format "balance: %d roots on %s share %d delay buffers" [llength $group] [$feed getName] $shared]
    } else {
      set shared 0
    }
    foreach entry $group {
      lassign $entry root count
      set count [expr {$count - $shared}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$root getName]/A] \
          -buffer_name clusterdelaybuf -net_name clusterdelaynet
      }
      if {$count} {
        puts [format "balance: %s delayed by %d more buffers" [$root getName] $count]
      }
    }
    incr changes
  }
  if {!$changes} break
  detailed_placement
  estimate_parasitics -placement
}

# each root's and each cluster's registers against their target after the delay
dict for {root figures} [root_offsets] {
  lassign $figures early count earliest latest target
  puts [format "root: %s, %d registers from %.1f to %.1f ps, mean %.1f, target %.1f" \
    [$root getName] $count $earliest $latest [expr {$target - $early}] $target]
}
cluster_report
port_skew_report cts [port_register_pins]

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair also covers shift, so scan_en is left free here: its net gets its buffers and the
# paths through SI their hold
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
# test_mode is held at 0 in func, and a net under case analysis is not repaired: on the first
# routed top one BUFx2 drove it 910 um to the five partitions and the clock mux (3.64 ns of slew)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# the clock gates stay free: held, their enables could not be buffered (ODB-0370, RSZ-3006 on a
# copy's enable), and setup stopped at -132.5 ps on the read response. no clock gate master is
# usable, so none is resized
foreach inst $kept {
  if {![is_clock_gate $inst]} {
    $inst setDoNotTouch 1
  }
}
# the delay cells (HB1xp67 to HB4xp67) stay unusable here: this session repairs no hold, and
# repair_design took an HB1xp67 as a wire repeater wherever they were free (see the hold sessions)

# setup is repaired on the global route's parasitics, which the gate judges: on placement
# estimates the first run left -80.1 ps, and the gate then read -154.6 ps
source flow/clp_top/grt.tcl
global_route_top -congestion_iterations 15 -allow_congestion
estimate_parasitics -global_routing

# setup with scan_en at 0: free, its 13,000 enable pins across the strip were timed as data
# within one cycle (-2.5 ns), which neither mode asks for
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
# gate cloning stopped this repair with ODB-0370 on the enable of a clock gate's copy
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose} message]} {
  puts "cts: setup repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_clock_skew -setup
report_tns
report_wns
write_db $out/cts_setup.odb

# hold in a session for each corner, slow first, which also mends setup and slew, then fast. the
# repair is bounded to 8% of the cells a corner, and what it leaves stands in the reports
foreach corner {slow fast} input [list $out/cts_setup.odb $out/cts_slow.odb] output [list $out/cts_slow.odb $out/cts.odb] {
  set report [expr {$corner eq "slow" ? "HOLD_REPORT=cts" : "HOLD_NONE=1"}]
  exec env HOLD_IN=$input HOLD_OUT=$output HOLD_CORNER=$corner HOLD_STAGE=cts $report \
    openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/hold.tcl > $out/cts_hold_$corner.log 2>@1
}
