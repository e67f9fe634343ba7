source flow/lib/flow.tcl

# a round of repair for each corner, each in a session with that corner alone: hold at the fast
# corner first, then setup, slew, capacitance and hold at the slow one
foreach corner {fast slow} input [list $out/route.odb $out/fix_fast.odb] output [list $out/fix_fast.odb $out/fix.odb] {
  exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner \
    openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/fix_round.tcl > $out/fix_$corner.log 2>@1
  puts "fix: round at the $corner corner done"
}
