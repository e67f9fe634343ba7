#!/usr/bin/env bash
# usage: check_utilization.sh [FLOW_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${1:-build/flow}
status=0

# the plan's starting utilization, cells and macros over the core; the top's follows from its bands
declare -A start_target=([clp_lane]=44 [clp_remap]=50)

figure() {
  awk -v key=utilization_pct '$1 == key {print $2; found = 1} END {exit !found}' "$1"
}

printf '%-10s %8s %8s\n' level start final
for level in clp_lane clp_remap clp_top; do
  for stage in place final; do
    report=$flow/$level/$stage.rpt
    if [ ! -s "$report" ]; then
      echo "CHECK FAIL: no report $report"
      exit 1
    fi
    value=$(figure "$report") || { echo "CHECK FAIL: no utilization_pct in $report"; exit 1; }
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "CHECK FAIL: unparsed utilization '$value' in $report"; exit 1; }
    declare "${stage}_value=$value"
  done
  printf '%-10s %7s%% %7s%%\n' "$level" "$place_value" "$final_value"
  target=${start_target[$level]:-}
  if [ -n "$target" ] && ! awk -v v="$place_value" -v t="$target" 'BEGIN {exit !(v >= t - 2 && v <= t + 2)}'; then
    echo "CHECK FAIL: $level starts at $place_value%, the plan's start is $target% (within 2 points)"
    status=1
  fi
done
[ $status -eq 0 ] && echo "CHECK PASS: utilization of every level reported"
exit $status
