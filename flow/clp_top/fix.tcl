source flow/lib/flow.tcl

# the clock tree's own buffers drive nets of their own names, and a SPEF node such as
# u_lane2_clk_core_spine_1:56 then reads as a pin of that buffer, which drops the net's parasitics
read_db $out/route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "fix: $renamed nets renamed apart from their drivers"

# the tree's trunk and forwarded clocks reconnected the clock ports to new nets, and the netlist
# writer joins a port only to the net of its name: clk_core drove nothing in the netlist, and
# clk_dram_ch0 had two drivers, since the test mux's output net kept that name
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_inner
  }
  $net rename $name
  puts "fix: the net of port $name takes its name"
}
write_db $out/fix_named.odb

# a layout whose detailed routing left violations is not repaired: each round's new cells would
# be legalized among them and routed again over the open markers, and on the first layout with the
# new bands the incremental global route of the 20,032 nets so touched ran on one thread for more
# than 31 minutes without an end. such a layout goes on to its GDS and sign-off run with the
# routing stage's figures, and this log says so
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_drc.rpt]]
}
if {$markers} {
  puts "fix: not run: detailed routing left $markers violations (route_drc.rpt), so the layout is not repaired"
  write_db $out/fix.odb
  report_stage fix
} else {

  # a round of repair for each corner, each in a session with that corner alone: hold at the fast
  # corner first, then setup, slew, capacitance and hold at the slow one
  # the fast corner in shift mode has a round of its own after the function mode's, for hold alone
  # the balance round before them moves the clock's groups on the routed clock (balance.tcl)
  # the closing rounds take what the last reroute left: on the fourth run of the third attempt
  # the slow round routed the layout again from its placement, and sign-off then read 61 slew
  # pins at SS and hold -14.4 ps at FF on one endpoint, where no round looked again
  set rounds {
    balance slow func
    fast fast func
    fast_shift fast shift
    slow slow func
    slow_end slow func
    fast_end fast func
    fast_shift_end fast shift
  }
  set input $out/fix_named.odb
  foreach {round corner mode} $rounds {
    set output [expr {$round eq [lindex $rounds end-2] ? "$out/fix.odb" : "$out/fix_$round.odb"}]
    file delete -force $out/fix_${round}_placed.odb
    exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner ROUND_MODE=$mode ROUND_NAME=$round \
      openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/fix_round.tcl > $out/fix_$round.log 2>@1
    # a round that leaves its legalized placement to be routed again from scratch has ended its
    # session first: the routing stage's session beside the round's held 27 GB, and with a second
    # run on the machine the kernel stopped one for want of memory
    if {[file exists $out/fix_${round}_placed.odb]} {
      exec env ROUTE_IN=$out/fix_${round}_placed.odb ROUTE_OUT=$output ROUTE_NAME=fix_${round}_route \
        openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/route.tcl > $out/fix_${round}_route.log 2>@1
    }
    puts "fix: round $round ($mode mode at the $corner corner) done"
    set input $output
  }
}
