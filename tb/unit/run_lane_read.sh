#!/bin/sh
# usage: tb/unit/run_lane_read.sh [seed ...], seeds 1 2 3 by default
# LINT_ONLY=1 elaborates each bench with Verilator and runs nothing (tests/eco_sources/check.sh)
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane_read
mkdir -p "$out"

seeds=${*:-"1 2 3"}

rtl="$root/rtl/common/clp_clock_gate.sv
$root/sim/ICGx1_ASAP7_75t_L.v
$root/rtl/lane/clp_lane_read_queue.sv
$root/rtl/lane/clp_lane_read_issue.sv
$root/rtl/lane/clp_lane_read_dram.sv
$root/rtl/lane/clp_lane_read_extract.sv
$root/rtl/lane/clp_lane_read.sv
$root/tb/unit/clp_lane_read_tb.sv"

# the repository package, then eight credits at W = 2 and at W = 1
for words in 2 1; do
  mkdir -p "$out/w${words}_credits8"
  sed -e "s/WORDS_PER_CYCLE = [0-9]*;/WORDS_PER_CYCLE = $words;/" \
      -e 's/MAP_CREDITS = [0-9]*;/MAP_CREDITS = 8;/' \
      "$root/rtl/common/clp_pkg.sv" > "$out/w${words}_credits8/clp_pkg.sv"
done

status=0
for config in base w2_credits8 w1_credits8; do
  if [ "$config" = base ]; then
    pkg=$root/rtl/common/clp_pkg.sv
  else
    pkg=$out/$config/clp_pkg.sv
  fi
  dir=$out/$config
  mkdir -p "$dir"

  if [ "${LINT_ONLY:-0}" = 1 ]; then
    if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD \
         --top-module clp_lane_read_tb $pkg $rtl > "$dir/lint.log" 2>&1; then
      echo "lint $config: elaborates"
    else
      echo "lint $config: FAIL, see $dir/lint.log"
      status=1
    fi
    continue
  fi

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD \
    --top-module clp_lane_read_tb -Mdir "$dir/verilator" -o tb $pkg $rtl > "$dir/verilator_build.log" 2>&1
  iverilog -g2012 -o "$dir/tb.vvp" -s clp_lane_read_tb $pkg $rtl > "$dir/iverilog_build.log" 2>&1

  for seed in $seeds; do
    if "$dir/verilator/tb" +seed=$seed > "$dir/verilator_$seed.log" 2>&1 && grep -q '^PASS' "$dir/verilator_$seed.log"; then
      echo "PASS $config verilator seed $seed"
    else
      echo "FAIL $config verilator seed $seed (see $dir/verilator_$seed.log)"
      status=1
    fi
  done
  seed=$(echo $seeds | cut -d' ' -f1)
  if vvp -n "$dir/tb.vvp" +seed=$seed > "$dir/icarus_$seed.log" 2>&1 && grep -q '^PASS' "$dir/icarus_$seed.log"; then
    echo "PASS $config icarus seed $seed"
  else
    echo "FAIL $config icarus seed $seed (see $dir/icarus_$seed.log)"
    status=1
  fi
  grep '^FIGURE' "$dir/verilator_$seed.log" | sed "s/^/$config /"
done

exit $status
