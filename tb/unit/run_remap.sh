#!/bin/sh
# LINT_ONLY=1 elaborates each bench with Verilator and runs nothing (tests/eco_sources/check.sh)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/remap/tb
mkdir -p "$out"
cd "$root"

sources="rtl/common/clp_pkg.sv
rtl/remap/clp_remap_secded_pkg.sv
rtl/common/clp_clock_gate.sv
rtl/common/clp_dram_phase.sv
rtl/common/clp_sram_256x128.sv
rtl/common/clp_sram_256x64.sv
rtl/common/clp_sram_256x32.sv
rtl/remap/clp_remap_secded_enc.sv
rtl/remap/clp_remap_secded_dec.sv
rtl/remap/clp_remap_queue.sv
rtl/remap/clp_remap_plru.sv
rtl/remap/clp_remap_freelist.sv
rtl/remap/clp_remap_wbuf.sv
rtl/remap/clp_remap_store.sv
rtl/remap/clp_remap_miss.sv
rtl/remap/clp_remap_flush.sv
rtl/remap/clp_remap_pipe.sv
rtl/remap/clp_remap.sv
sim/fakeram_256x128.v
sim/fakeram_256x64.v
sim/fakeram7_256x32.v
sim/ICGx1_ASAP7_75t_L.v
tb/unit/clp_remap_tb.sv"

status=0

run_verilator() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module clp_remap_tb -Mdir "$out/verilator" -o clp_remap_tb $sources > "$out/verilator_build.log" 2>&1
  "$out/verilator/clp_remap_tb" +verilator+rand+reset+2 +verilator+seed+$1 > "$out/verilator_$1.log" 2>&1 || true
  grep -E "^(PHASE|RESULT|ERROR|  done)" "$out/verilator_$1.log" || true
  grep -q "^TEST PASSED" "$out/verilator_$1.log"
}

run_icarus() {
  iverilog -g2012 -o "$out/clp_remap_tb.vvp" -s clp_remap_tb $sources > "$out/icarus_build.log" 2>&1
  vvp -n "$out/clp_remap_tb.vvp" > "$out/icarus.log" 2>&1 || true
  grep -E "^(PHASE|RESULT|ERROR|  done)" "$out/icarus.log" || true
  grep -q "^TEST PASSED" "$out/icarus.log"
}

if [ "${LINT_ONLY:-0}" = 1 ]; then
  if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module clp_remap_tb $sources > "$out/lint.log" 2>&1; then
    echo "lint remap: elaborates"
    exit 0
  fi
  echo "lint remap: FAIL, see $out/lint.log"
  exit 1
fi

for seed in 1 2 3; do
  echo "verilator seed $seed"
  if run_verilator $seed; then echo "verilator seed $seed: PASS"; else echo "verilator seed $seed: FAIL"; status=1; fi
done

if [ "${REMAP_SKIP_ICARUS:-0}" != 1 ]; then
  echo "icarus"
  if run_icarus; then echo "icarus: PASS"; else echo "icarus: FAIL"; status=1; fi
fi

exit $status
