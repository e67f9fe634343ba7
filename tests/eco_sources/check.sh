#!/usr/bin/env bash
# Revision B's sources: make eco-sources applies every patch of eco/ exactly (the rule in
# mk/eco.mk stops on a rejected hunk, fuzz or an offset), and in both trees the system testbench
# and every unit bench must elaborate with Verilator (lint only, with the flags of each bench's
# own build; nothing is compiled or run). A copy of revision B's tree with a second declaration
# of a bench name must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/check/eco_sources
rm -rf "$out"
mkdir -p "$out"
status=0

make --no-print-directory eco-sources > "$out/eco_sources.log" 2>&1 || {
  cat "$out/eco_sources.log"
  echo "eco sources: a patch of eco/ does not apply exactly"
  exit 1
}
grep '^eco: ' "$out/eco_sources.log"

# the system bench's files in the order of the tree's design description, as tb/run_bench.sh lists them
bench_sources() {
  (cd "$1" && python3 - <<'LIST'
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
}

lint_bench() {
  local tree=$1 log=$2
  local sources
  mapfile -t sources < <(bench_sources "$tree")
  [ "${#sources[@]}" -gt 0 ] || { echo "no bench sources in $tree" > "$log"; return 1; }
  (cd "$tree" && verilator --lint-only --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module clp_tb "${sources[@]}") > "$log" 2>&1
}

# every unit bench, by its own run script in the tree, elaborated and not run (LINT_ONLY=1)
lint_units() {
  local tree=$1 log=$2
  : > "$log"
  local failed=0 script
  for script in "$tree"/tb/unit/run_*.sh; do
    LINT_ONLY=1 sh "$script" >> "$log" 2>&1 || failed=1
  done
  grep -q ': elaborates$' "$log" || failed=1
  return $failed
}

for step in seal_residue zero_base; do
  tree=build/eco/$step
  if lint_bench "$tree" "$out/$step.bench.log"; then
    echo "eco sources: $step system bench elaborates"
  else
    tail -20 "$out/$step.bench.log"
    echo "eco sources: $step system bench does not build: FAIL"
    status=1
  fi
  if lint_units "$tree" "$out/$step.units.log"; then
    echo "eco sources: $step unit benches elaborate ($(grep -c ': elaborates$' "$out/$step.units.log"))"
  else
    grep -v ': elaborates$' "$out/$step.units.log" | tail -20
    echo "eco sources: $step unit benches do not build: FAIL"
    status=1
  fi
done

# bad input: revision B's tree with a bench name declared twice must not elaborate
bad=$out/bad_tree
rm -rf "$bad"
cp -r build/eco/zero_base "$bad"
sed -i '0,/^  localparam logic \[31:0\] \([A-Z_]*\) = \(.*\);$/s//&\n  localparam logic [31:0] \1 = \2;/' "$bad/tb/clp_tb.sv"
if cmp -s "$bad/tb/clp_tb.sv" build/eco/zero_base/tb/clp_tb.sv; then
  echo "eco sources: the bad input could not be made: FAIL"
  status=1
elif lint_bench "$bad" "$out/bad.bench.log"; then
  echo "eco sources: a bench with a name declared twice elaborated: FAIL"
  status=1
else
  echo "eco sources: the bad tree fails as it should ($(grep -m1 -o 'Duplicate declaration[^:]*' "$out/bad.bench.log" || echo 'no duplicate message'))"
  grep -q 'Duplicate declaration' "$out/bad.bench.log" || status=1
fi

exit $status
