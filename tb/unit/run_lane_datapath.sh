#!/bin/sh
# usage: tb/unit/run_lane_datapath.sh [verilator|icarus|both]
# LINT_ONLY=1 elaborates each bench with Verilator and runs nothing (tests/eco_sources/check.sh)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/lane_datapath"
simulator=${1:-verilator}
status=0

compress_rtl="rtl/common/clp_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v
  rtl/lane/clp_lane_compress_fit.sv rtl/lane/clp_lane_compress_encode.sv rtl/lane/clp_lane_compress.sv"
expand_rtl="rtl/common/clp_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v
  rtl/lane/clp_lane_expand_word.sv rtl/lane/clp_lane_expand.sv"

cd "$root"

for words in 2 1; do
  dir="$out/w$words"
  mkdir -p "$dir"
  # the package copy differs only in WORDS_PER_CYCLE
  sed "s/WORDS_PER_CYCLE = [0-9]*;/WORDS_PER_CYCLE = $words;/" rtl/common/clp_pkg.sv > "$dir/clp_pkg.sv"

  for bench in compress expand roundtrip; do
    case $bench in
      compress) sources="$compress_rtl" ;;
      expand) sources="$expand_rtl" ;;
      roundtrip) sources="$compress_rtl rtl/lane/clp_lane_expand_word.sv rtl/lane/clp_lane_expand.sv" ;;
    esac
    top=clp_lane_${bench}_tb
    files="$dir/clp_pkg.sv $sources tb/unit/clp_lane_format_ref.sv tb/unit/$top.sv"

    if [ "${LINT_ONLY:-0}" = 1 ]; then
      if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 --top-module "$top" \
           $files > "$dir/$bench.lint.log" 2>&1; then
        echo "lint W=$words $bench: elaborates"
      else
        echo "lint W=$words $bench: FAIL, see $dir/$bench.lint.log"
        status=1
      fi
      continue
    fi

    if [ "$simulator" != icarus ]; then
      log="$dir/$bench.verilator.log"
      if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 --top-module "$top" \
           -Mdir "$dir/$bench" $files > "$dir/$bench.build.log" 2>&1 &&
         "$dir/$bench/V$top" +verilator+seed+7 > "$log" 2>&1 &&
         grep -q "^PASS" "$log"; then
        echo "verilator W=$words $bench: $(grep '^PASS' "$log")"
      else
        echo "verilator W=$words $bench: FAIL, see $log"
        status=1
      fi
    fi

    if [ "$simulator" != verilator ]; then
      log="$dir/$bench.icarus.log"
      if iverilog -g2012 -o "$dir/$bench.vvp" -s "$top" $files > "$dir/$bench.icarus.build.log" 2>&1 &&
         vvp -n "$dir/$bench.vvp" > "$log" 2>&1 &&
         grep -q "^PASS" "$log"; then
        echo "icarus W=$words $bench: $(grep '^PASS' "$log")"
      else
        echo "icarus W=$words $bench: FAIL, see $log"
        status=1
      fi
    fi
  done
done

exit $status
