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

# slow-corner arrival of the clock at a database pin
proc clock_arrival_ps {iterm} {
  set pin [get_pins [$iterm getName /]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return ""
}

# a late subtree is hastened by moving its input up the buffers that feed it, as far as its
# lateness and never above a local root, a spine or a clock gate: padding alone left gated
# subtrees of the read hub 260 ps late
proc hasten {pin offset} {
  set here [clock_arrival_ps $pin]
  if {$here eq ""} { return 0 }
  set net [$pin getNet]
  set target $net
  set gain 0
  while {1} {
    set driver [driving_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[regexp {_local$|_spine_|_trunk_|^top_clk_} [$driver getName]]} break
    set input [$driver findITerm A]
    set earlier [clock_arrival_ps $input]
    if {$earlier eq "" || $here - $earlier > $offset} break
    set target [$input getNet]
    set gain [expr {$here - $earlier}]
    set net $target
  }
  if {$target eq [$pin getNet]} { return 0 }
  puts [format "balance: %s moved up %.1f ps, %.1f ps late" [$pin getName /] $gain $offset]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $target

  # buffers left without loads go. the parasitics are estimated again at once: a resizer's edit
  # after these database edits left them inconsistent (EST-0104)
  while {[llength [$old getITerms]] == 1} {
    set driver [driving_inst $old]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  estimate_parasitics -placement
  return 1
}

proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# one pass from the roots down, each root with its own target: a subtree that is late as a whole
# loses a delay buffer of the builder's balancer, one that is early as a whole gets a buffer in
# front of it
proc balance_pass {root_targets step} {
  set latencies [sink_latencies]
  set changes 0
  set pending {}
  dict for {net target} $root_targets {
    lappend pending [list $net $target]
  }
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net target
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[dict exists $latencies $pin] || [[$inst getMaster] isBlock]} continue
      # the chains to the other local roots are judged from those roots
      if {[string match top_clk_* [$inst getName]]} continue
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
        lappend pending [list $below $target]
      } elseif {$offset > 0.6 * $step && [string match delaybuf* [$inst getName]]} {
        puts [format "balance: %s removed, %d registers %.1f ps late" [$inst getName] [dict size $sinks] $offset]
        remove_buffers [get_cells [$inst getName]]
        incr changes
      } elseif {$offset > 0.6 * $step && [hasten $pin $offset]} {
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
        lappend pending [list $below $target]
      }
    }
  }
  return $changes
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

# each local root of the top's registers is evened out to the arrival at its partition's
# registers (the partition's clock pin with its insertion delay); after the padding above these
# are one edge. a level without partitions takes a percentile of all registers from the ports
set latencies [sink_latencies]
set root_targets {}
if {[dict size $block_insertion]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_(clk_core|clk_dram)_local$} [$inst getName] match partition clock]} continue
    # the tree's own buffers below a local root carry its name after a prefix
    set owner [[ord::get_db_block] findInst $partition]
    if {$owner eq "NULL" || ![[$owner getMaster] isBlock]} continue
    set pin [$owner findITerm $clock]
    dict set root_targets [[$inst findITerm A] getNet] [dict get $latencies $pin]
    puts [format "balance: target of %s %.1f ps" [$inst getName] [dict get $latencies $pin]]
  }
} else {
  set ordered [lsort -real [dict values $latencies]]
  set target [lindex $ordered [expr {int([llength $ordered] * $balance_percentile / 100.0)}]]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
        dict set root_targets [$port getNet] $target
      }
    }
  }
}
# a local root's tree ends well ahead of its partition's registers, since the partition's own
# tree is deep. the delay that every local root of a clock needs goes in front of the top's root
# of that clock, where all its registers share it; what each root needs beyond that goes in front
# of the local root, shared by its registers; what the passes below add per subtree is then only
# the subtree's own spread
proc root_deficits {root_targets} {
  set latencies [sink_latencies]
  set deficits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_(clk_core|clk_dram)_local$} [$inst getName] match clock]} continue
    set input [$inst findITerm A]
    if {![dict exists $root_targets [$input getNet]]} continue
    set values [dict values [sinks_below [clock_output $inst] $latencies]]
    if {![llength $values]} continue
    dict set deficits $inst [list $clock [expr {[dict get $root_targets [$input getNet]] - [mean $values]}] [llength $values]]
  }
  return $deficits
}
if {[dict size $block_insertion]} {
  set common {}
  dict for {inst figures} [root_deficits $root_targets] {
    lassign $figures clock early count
    if {![dict exists $common $clock] || $early < [dict get $common $clock]} {
      dict set common $clock $early
    }
  }
  dict for {clock early} $common {
    set count [expr {int(floor($early / $balance_step))}]
    if {$count < 1} continue
    puts [format "balance: top_%s_root delayed by %d buffers, its earliest local root %.1f ps early" $clock $count $early]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins top_${clock}_root/A] \
        -buffer_name topdelaybuf -net_name topdelaynet
    }
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {inst figures} [root_deficits $root_targets] {
    lassign $figures clock early registers
    set count [expr {round($early / $balance_step)}]
    if {$count < 1} continue
    puts [format "balance: %s delayed as a whole by %d buffers, %d registers %.1f ps early" \
      [$inst getName] $count $registers $early]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/A] \
        -buffer_name rootdelaybuf -net_name rootdelaynet
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

set max_balance_buffers 6
for {set pass 0} {$pass < 8} {incr pass} {
  if {![balance_pass $root_targets $balance_step]} break
  detailed_placement
  estimate_parasitics -placement
}

# each root's registers against its target after the evening out
set latencies [sink_latencies]
dict for {net target} $root_targets {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [[[$pin getInst] getMaster] isBlock]} continue
    set below [clock_output [$pin getInst]]
    if {$below eq "NULL"} continue
    set values [dict values [sinks_below $below $latencies]]
    if {![llength $values]} continue
    puts [format "balance: below %s, %d registers from %.1f to %.1f ps, mean %.1f, target %.1f" \
      [$pin getName /] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [mean $values] $target]
  }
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
# test_mode is held at 0 in func, and a net under case analysis is not repaired: on the first
# routed top one BUFx2 drove it 910 um to the five partitions and the clock mux (3.64 ns of slew)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
foreach inst $kept {
  $inst setDoNotTouch 1
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# setup with scan_en at 0: free, its 13,000 enable pins across the strip were timed as data
# within one cycle (-2.5 ns), which neither mode asks for
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose} message]} {
  puts "cts: setup repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew -setup
report_tns
report_wns
write_db $out/cts_setup.odb

# hold in a session for each corner, fast first, then slow, which also mends setup. the first
# pass with one root at the tap left the top's registers spread over 750 ps against the
# partitions', and hold repair took 20,000 buffers without converging; with the local roots it is
# bounded to 8% of the cells a corner, and what it leaves stands in the reports
foreach corner {fast slow} input [list $out/cts_setup.odb $out/cts_fast.odb] output [list $out/cts_fast.odb $out/cts.odb] {
  set report [expr {$corner eq "slow" ? "HOLD_REPORT=cts" : "HOLD_NONE=1"}]
  exec env HOLD_IN=$input HOLD_OUT=$output HOLD_CORNER=$corner HOLD_STAGE=cts $report \
    openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/hold.tcl > $out/cts_hold_$corner.log 2>@1
}
