# the clock's groups on the routed layout, measured on its extracted parasitics at the slow
# corner, and their balance by delay buffers in front of the partitions' clock pins and of the
# clusters' roots. sourced by fix_round.tcl, which has the slow corner, function mode, propagated
# clocks and the round's extraction loaded.
#
# the tree stage balances on placement estimates. on the fourth run of the third attempt's routed
# top the groups had moved apart by then: at SS the registers of the centre's root read about
# 1,160 ps and lane 3's link stages 1,091 ps (the write hub's beat multiplexer into lane 3's write
# link missed setup by 92.8 ps at sign-off), and lane 3's and the remap's own registers 1,104 and
# 1,112 ps against 1,138 to 1,148 ps for lanes 0 to 2.
#
# a partition's clk_core and clk_dram pins are driven together: its constraints take both clocks
# at its ports with no latency between them, and paths between its two clocks are timed inside it
# on that. the tree stage padded each pin to the partition's insertion delay of that clock, which
# put the remap's clk_dram pin 90 ps after its clk_core pin at SS (remap insertion 342.9 ps for
# clk_core, 257.1 ps for clk_dram), and flat timing of that top read hold -83.8 ps at SS from the
# remap's write buffer (clk_core) into its backing store's hold register (clk_dram).

# about one BUFx8 with its short wire at the slow corner (21.3 to 26.9 ps on the routed top)
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 23.0

# a partition's insertion delay for each clock pin, from its slow view
proc block_insertions {} {
  set found {}
  foreach name $::blocks {
    set file [open build/flow/$name/${name}_SS.lib]
    set view [read $file]
    close $file
    foreach {match pin delay} [regexp -all -inline {pin\("(\w+?)"\) \{\s*direction : input;\s*clock : true;.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view] {
      dict set found $name $pin $delay
    }
  }
  return $found
}

# slow-corner arrival of a rise at a pin, in ps: the mean of its early and late latencies
proc pin_arrival {pin} {
  set vertex [lindex [[get_pins [$pin getName /]] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e12}]
    }
  }
  error "no slow arrival at [$pin getName /]"
}

proc output_net_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the register clock pins below a net, through buffers, clock gates and the clock mux
proc registers_below {net latencies} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[dict exists $latencies $pin]} {
        dict set found $pin [dict get $latencies $pin]
        continue
      }
      set below [output_net_of [$pin getInst]]
      if {$below ne "NULL" && ![dict exists $seen [$below getName]]} {
        dict set seen [$below getName] 1
        lappend pending $below
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the groups: each partition's two clock pins, and each cluster root with its registers. a group
# is {kind partition clock pin arrival registers}: for a pin the arrival is at the pin, and
# registers its partition's arrival at that clock (the pin's plus the insertion delay)
proc clock_groups {} {
  set block [ord::get_db_block]
  set insertions [block_insertions]
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL"} {
        dict set latencies $iterm [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $insertions $master]} {
      foreach clock {clk_core clk_dram} {
        set pin [$inst findITerm $clock]
        set arrival [pin_arrival $pin]
        lappend groups [list pin [$inst getName] $clock $pin $arrival \
          [expr {$arrival + [dict get $insertions $master $clock]}] 1]
      }
    } elseif {[regexp {^(.*)_(clk_core|clk_dram)_root$} [$inst getName] match partition clock] \
        && [$block findInst $partition] ne "NULL" && [[[$block findInst $partition] getMaster] isBlock]} {
      set values [dict values [registers_below [output_net_of $inst] $latencies]]
      if {![llength $values]} continue
      lappend groups [list root $partition $clock [$inst findITerm A] [pin_arrival [$inst findITerm A]] \
        [mean_of $values] [llength $values]]
    }
  }
  return $groups
}

proc report_clock_groups {label groups} {
  foreach group $groups {
    lassign $group kind partition clock pin arrival registers count
    puts [format "balance %s: %-4s %-8s %-8s at %7.1f ps, registers %7.1f ps (%d)" \
      $label $kind $partition $clock $arrival $registers $count]
  }
}

# buffers to add (positive) or take away (negative) in front of each group, by its pin: the clk_core groups,
# partitions and roots alike, to the median of their registers' arrivals; each partition's
# clk_dram pin to its clk_core pin as that will stand; each clk_dram root to its partition's
# clk_dram registers as they will stand
proc balance_plan {groups} {
  global balance_step
  set core {}
  foreach group $groups {
    lassign $group kind partition clock pin arrival registers
    if {$clock eq "clk_core"} {
      lappend core $registers
    }
  }
  set sorted [lsort -real $core]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    set target [lindex $sorted $middle]
  } else {
    set target [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  puts [format "balance: clk_core groups to %.1f ps at SS" $target]
  set plan {}
  set core_pin {}
  foreach group $groups {
    lassign $group kind partition clock pin arrival registers
    if {$clock ne "clk_core"} continue
    set count [expr {int(round(($target - $registers) / $balance_step))}]
    dict set plan $pin $count
    if {$kind eq "pin"} {
      dict set core_pin $partition [expr {$arrival + $count * $balance_step}]
    }
  }
  set dram_registers {}
  foreach group $groups {
    lassign $group kind partition clock pin arrival registers
    if {$kind ne "pin" || $clock ne "clk_dram"} continue
    set count [expr {int(round(([dict get $core_pin $partition] - $arrival) / $balance_step))}]
    dict set plan $pin $count
    dict set dram_registers $partition [expr {$registers + $count * $balance_step}]
  }
  foreach group $groups {
    lassign $group kind partition clock pin arrival registers
    if {$kind ne "root" || $clock ne "clk_dram"} continue
    set count [expr {int(round(([dict get $dram_registers $partition] - $registers) / $balance_step))}]
    dict set plan $pin $count
  }
  return $plan
}

# the delay buffers in front of a pin that feed it alone, nearest first: the tree stage's padding
# (balancebuf, clusterdelaybuf) and this stage's own
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(balancebuf|clusterdelaybuf|clockbalancebuf)} [$driver getName]]} break
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# a delay buffer goes by hand: its loads join its input net. remove_buffers, given one name of such
# a chain in a trial, removed two buffers, and given the next two, every buffer of the design (16,105)
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc apply_balance {plan} {
  global balance_buffer
  set block [ord::get_db_block]
  set added 0
  set removed 0
  dict for {iterm count} $plan {
    if {$count == 0} continue
    set name [$iterm getName /]
    if {$count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$iterm getName /]] \
          -buffer_name clockbalancebuf -net_name clockbalancenet
      }
      incr added $count
      puts "balance: $name delayed by $count buffers"
    } else {
      set chain [delay_chain $iterm]
      set take [expr {min(-$count, [llength $chain])}]
      foreach inst [lrange $chain 0 [expr {$take - 1}]] {
        remove_delay_buffer $inst
      }
      incr removed $take
      puts "balance: $name advanced by $take of [expr {-$count}] buffers ([llength $chain] in its chain)"
    }
  }
  puts "balance: $added delay buffers added, $removed removed"
  return [expr {$added + $removed}]
}
