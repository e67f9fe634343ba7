source flow/lib/flow.tcl

# the closing stage: rounds of repair on the fix stage's routed layout, each routed on the global
# route that it leaves (close_round.tcl). the fix stage's rounds route the layout again from its
# placement after every repair, and on the balanced top its last such route left 40 slew pins at SS
# and setup -70.3 ps at SS at sign-off, which no round looked at again (runs/top_close.rst)
# rounds: setup, slew and capacitance at SS with the hold buffers that setup paths cannot carry
# taken off, and again at SS for what the route after the first left (the repaired nets' routes
# came out longer than their estimates); hold at FF in function and in shift mode; a last look at
# SS, which routes again only where it still finds a miss; then threshold-voltage swaps with no
# routing for what that last route left
set rounds {
  slow slow func
  slow_again slow func
  fast fast func
  fast_shift fast shift
  slow_end slow func
}
set input $out/fix.odb
file delete -force $out/close_setup_critical.txt $out/close_vt_swaps.txt
foreach {round corner mode} $rounds {
  set output $out/close_$round.odb
  if {[catch {exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner ROUND_MODE=$mode ROUND_NAME=$round \
      openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/close_round.tcl > $out/close_$round.log 2>@1}]} {
    fail "close: round $round failed (close_$round.log)"
  }
  foreach line [split [exec cat $out/close_$round.log] \n] {
    if {[string match "close:*" $line]} {
      puts $line
    }
  }
  set input $output
}

# then the setup misses that the last route left, by threshold-voltage swaps on the routed layout,
# and the hold at FF in both modes that the swaps must keep (close_vt.tcl)
set steps {
  vt_slow slow func
  vt_fast fast func
  vt_fast_shift fast shift
  vt_check slow func
}
foreach {step corner mode} $steps {
  set output [expr {$step eq [lindex $steps end-2] ? "$out/close.odb" : "$out/close_$step.odb"}]
  if {[catch {exec env VT_IN=$input VT_OUT=$output VT_CORNER=$corner VT_MODE=$mode VT_NAME=$step \
      openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/close_vt.tcl > $out/close_$step.log 2>@1}]} {
    fail "close: step $step failed (close_$step.log)"
  }
  foreach line [split [exec cat $out/close_$step.log] \n] {
    if {[string match "close:*" $line]} {
      puts $line
    }
  }
  set input $output
}
