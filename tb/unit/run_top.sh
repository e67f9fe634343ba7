#!/bin/sh
# LINT_ONLY=1 elaborates each bench with Verilator and runs nothing (tests/eco_sources/check.sh)
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/top/unit}
mkdir -p "$out"

sources="rtl/common/clp_pkg.sv rtl/common/clp_clock_gate.sv rtl/common/clp_sync.sv rtl/common/clp_reset_sync.sv
sim/ICGx1_ASAP7_75t_L.v tb/unit/stand_in/clp_lane.sv tb/unit/stand_in/clp_remap.sv
$(ls rtl/top/*.sv) tb/unit/clp_top_units_tb.sv"

status=0

if [ "${LINT_ONLY:-0}" = 1 ]; then
  if verilator --lint-only --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module clp_top_units_tb \
       $sources > "$out/lint.log" 2>&1; then
    echo "lint top units: elaborates"
    exit 0
  fi
  echo "lint top units: FAIL, see $out/lint.log"
  exit 1
fi

# four-state run
iverilog -g2012 -o "$out/icarus.vvp" -s clp_top_units_tb $sources
vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 || true
tail -n 3 "$out/icarus.log"
grep -q '^PASS' "$out/icarus.log" || status=1

# two-state run
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module clp_top_units_tb \
  --Mdir "$out/verilator" -o clp_top_units_tb $sources > "$out/verilator_build.log" 2>&1
"$out/verilator/clp_top_units_tb" > "$out/verilator.log" 2>&1 || true
tail -n 3 "$out/verilator.log"
grep -q '^PASS' "$out/verilator.log" || status=1

exit $status
