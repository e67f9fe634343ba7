#!/usr/bin/env bash
# each step runs even when an earlier one failed; the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

signoff_step() {
  local out=$1
  shift
  local log=build/check/$out.log
  mkdir -p build/check
  signoff run "$@" --out "build/check/$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

threads=${THREADS:-4}

step "top lock, design, bench, coverage, mutants" signoff_step top_function signoff/clp_top.toml --only lock,design,bench,coverage,mutants
step "lane lock, design" signoff_step lane_design signoff/clp_lane.toml --only lock,design
step "remap lock, design" signoff_step remap_design signoff/clp_remap.toml --only lock,design
step "unit benches" make --no-print-directory unit
step "revision B sources and benches" tests/eco_sources/check.sh
step "lane flow to global placement" make --no-print-directory ci-flow THREADS="$threads"
step "remap synthesis" make --no-print-directory synth-clp_remap THREADS="$threads"
step "top synthesis" make --no-print-directory synth-clp_top THREADS="$threads"
step "lane early" signoff_step lane_early signoff/clp_lane.toml --early build/flow/clp_lane/place.odb
step "remap early" signoff_step remap_early signoff/clp_remap.toml --early build/flow/clp_remap/synth.v
step "top early" signoff_step top_early signoff/clp_top.toml --early build/flow/clp_top/synth.v
step "floorplan check" make --no-print-directory check-floorplan-ci
step "top stages resume trial" tests/flow_resume/trial.sh
step "stage cut-off trial" tests/flow_cutoff/trial.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
