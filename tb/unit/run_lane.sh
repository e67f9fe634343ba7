#!/bin/sh
# usage: tb/unit/run_lane.sh [verilator|icarus|both] [seed]
# LINT_ONLY=1 elaborates each bench with Verilator and runs nothing (tests/eco_sources/check.sh)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/lane_write"
simulator=${1:-verilator}
seed=${2:-1}
status=0

common="rtl/common/clp_clock_gate.sv rtl/common/clp_dram_phase.sv rtl/common/clp_sram_256x128.sv
  rtl/common/clp_sync.sv sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v"
write_rtl="rtl/lane/clp_lane_pack.sv rtl/lane/clp_lane_pagebuf.sv rtl/lane/clp_lane_drain.sv
  rtl/lane/clp_lane_free_page.sv rtl/lane/clp_lane_update.sv rtl/lane/clp_lane_flush.sv"

cd "$root"

run() {
  name=$1
  top=$2
  dir=$3
  files=$4
  if [ "${LINT_ONLY:-0}" = 1 ]; then
    if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" $files > "$dir/$name.lint.log" 2>&1; then
      echo "lint $name: elaborates"
    else
      echo "lint $name: FAIL, see $dir/$name.lint.log"
      status=1
    fi
    return 0
  fi
  if [ "$simulator" != icarus ]; then
    log="$dir/$name.verilator.log"
    if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
         -Mdir "$dir/$name" $files > "$dir/$name.build.log" 2>&1 &&
       "$dir/$name/V$top" +seed="$seed" > "$log" 2>&1 &&
       grep -q "^PASS" "$log"; then
      echo "verilator $name: $(grep '^PASS' "$log")"
    else
      echo "verilator $name: FAIL, see $log"
      status=1
    fi
  fi
  if [ "$simulator" != verilator ]; then
    log="$dir/$name.icarus.log"
    if iverilog -g2012 -o "$dir/$name.vvp" -s "$top" $files > "$dir/$name.icarus.build.log" 2>&1 &&
       vvp -n "$dir/$name.vvp" +seed="$seed" > "$log" 2>&1 &&
       grep -q "^PASS" "$log"; then
      echo "icarus $name: $(grep '^PASS' "$log")"
    else
      echo "icarus $name: FAIL, see $log"
      status=1
    fi
  fi
}

for words in 2 1; do
  dir="$out/w$words"
  mkdir -p "$dir"
  # the package copy differs only in WORDS_PER_CYCLE
  sed "s/WORDS_PER_CYCLE = [0-9]*;/WORDS_PER_CYCLE = $words;/" rtl/common/clp_pkg.sv > "$dir/clp_pkg.sv"

  # the write side does not depend on the word count
  if [ "$words" = 2 ]; then
    run write clp_lane_write_tb "$dir" "$dir/clp_pkg.sv $common $write_rtl tb/unit/clp_lane_write_tb.sv"
  fi
  run "lane_w$words" clp_lane_tb "$dir" "$dir/clp_pkg.sv $common rtl/lane/clp_lane*.sv tb/unit/clp_lane_tb.sv"
done

exit $status
