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
write_db $out/fix_named.odb

# a round of repair for each corner, each in a session with that corner alone: hold at the fast
# corner first, then setup, slew, capacitance and hold at the slow one
foreach corner {fast slow} input [list $out/fix_named.odb $out/fix_fast.odb] output [list $out/fix_fast.odb $out/fix.odb] {
  exec env ROUND_IN=$input ROUND_OUT=$output ROUND_CORNER=$corner \
    openroad -no_init -exit -threads $::env(THREADS) flow/clp_top/fix_round.tcl > $out/fix_$corner.log 2>@1
  puts "fix: round at the $corner corner done"
}
