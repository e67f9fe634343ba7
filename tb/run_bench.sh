#!/usr/bin/env bash
# build the top-level testbench with Verilator and run every run, or the runs named as arguments
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
mkdir -p "$out"
cd "$root"

runs=(
  "+test=workload"
  "+test=basic +seed=1"
  "+test=stress +seed=1"
  "+test=stress +seed=2"
  "+test=rates"
  "+test=remap +seed=3"
  "+test=poison +seed=4"
  "+test=persist +seed=5"
  "+test=reset_alone +seed=6"
  "+test=reset_min +seed=7 +verilator+rand+reset+2"
  "+test=directed +seed=8"
  "+test=corners +seed=9"
)

# the design's files in the order of its design description, then the macro models and the bench
mapfile -t sources < <(python3 - <<'LIST'
import glob, json
design = json.load(open("designs/clp_top.json"))
seen = []
for pattern in design["files"] + ["sim/*.v"] + design["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
LIST
)

if [[ "${NOBUILD:-0}" != 1 ]]; then
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module clp_tb --Mdir "$out/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
fi

selected=("${runs[@]}")
if [[ $# -gt 0 ]]; then
  selected=()
  for want in "$@"; do
    for run in "${runs[@]}"; do
      [[ "$run" == *"test=$want"* ]] && selected+=("$run")
    done
  done
fi

status=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/run.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  printf '%-48s %6.1f s  %s\n' "$name" "$seconds" "$last"
  grep -q '^BENCH PASS$' <<< "$last" || status=1
done
exit $status
