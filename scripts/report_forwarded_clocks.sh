#!/usr/bin/env bash
# usage: report_forwarded_clocks.sh [--bad]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "REPORT FAIL: $*"
  exit 1
}

bad=0
for argument in "$@"; do
  case $argument in
    --bad) bad=1 ;;
    *) fail "unknown argument $argument" ;;
  esac
done

for tool in sta timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# FWD_FLOW points at another hierarchy of final.v and final.spef, one folder a level
export FWD_FLOW=${FWD_FLOW:-build/flow}
for level in clp_lane clp_remap clp_top; do
  for file in final.v final.spef; do
    [ -s "$FWD_FLOW/$level/$file" ] || fail "missing $FWD_FLOW/$level/$file"
  done
done
modes=${FWD_MODES:-func shift}
for mode in $modes; do
  [ -s "constraints/clp_top.$mode.sdc" ] || fail "missing constraints/clp_top.$mode.sdc"
done
corners=${FWD_CORNERS:-SS TT FF}
jobs=${FWD_JOBS:-2}
limit=${FWD_TIMEOUT:-1800}

out=build/forwarded_clocks
[ $bad -eq 0 ] || out=build/forwarded_clocks_bad
rm -rf "$out"
mkdir -p "$out"

sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$corner $mode")
  done
done

# channel 3's data ports named by a pattern that no port matches
if [ $bad -eq 1 ]; then
  export FWD_INTERFACES="ch0 clk_dram_ch0 pg0_* ch3 clk_dram_ch3 pg9_*"
  sessions=("SS func")
fi

run_session() {
  local corner=$1
  local mode=$2
  local run=$out/${corner}_$mode
  mkdir -p "$run"
  FWD_CORNER=$corner FWD_MODE=$mode FWD_OUT=$run \
    timeout "$limit" sta -no_init -no_splash -exit scripts/forwarded_clocks.tcl > "$run/session.log" 2>&1
  echo $? > "$run/status"
}

echo "forwarded clocks of clp_top from $FWD_FLOW: ${#sessions[@]} sessions, $jobs at a time"
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session $session &
done
wait

columns=(forwarded_early_ps forwarded_late_ps forwarded_ps register_min_ps register_mean_ps register_max_ps
  data_earliest_ps data_latest_ps earliest_offset_ps latest_offset_ps skew_ps reference_ps reference_skew_ps)
counts=(outputs inputs launching capturing registers)
names=(interface forwarded register_clock reference)

row() {
  printf '%-6s %-6s %-5s %-13s %9s %9s %11s %10s %10s %12s %12s %9s\n' "$@"
}

number='-?[0-9]+(\.[0-9]+)?'
failures=()
declare -A value
row corner mode port clock registers fwd_ps reg_mean_ps reg_min_ps reg_max_ps early_off_ps late_off_ps skew_ps
for session in "${sessions[@]}"; do
  read -r corner mode <<< "$session"
  run=$out/${corner}_$mode
  status=$(cat "$run/status" 2> /dev/null || echo missing)
  if [ "$status" = 124 ]; then
    failures+=("$corner $mode timed out after $limit s")
    continue
  elif [ "$status" != 0 ]; then
    reason=$(grep -E "^FWD FAIL" "$run/session.log" 2> /dev/null | tail -1 | sed 's/^FWD FAIL //')
    [ -n "$reason" ] || reason="$corner $mode stopped with status $status: $(tail -1 "$run/session.log" 2> /dev/null)"
    failures+=("$reason")
    continue
  fi

  expected=$(sed -nE "s/^FWD interfaces $corner $mode ([0-9]+)$/\1/p" "$run/session.log")
  [ -n "$expected" ] || { failures+=("$corner $mode printed no interface count"); continue; }
  table=$out/${corner}_$mode.csv
  (IFS=,; echo "corner,mode,${names[*]},${counts[*]},${columns[*]}") > "$table"
  found=0
  while read -r figures; do
    value=()
    for key in "${names[@]}"; do
      value[$key]=$(sed -nE "s/.* $key (\S+)( .*|$)/\1/p" <<< "$figures")
      [ -n "${value[$key]}" ] || { failures+=("$corner $mode printed no $key"); continue 2; }
    done
    for key in "${counts[@]}"; do
      value[$key]=$(sed -nE "s/.* $key ([0-9]+)( .*|$)/\1/p" <<< "$figures")
      [[ ${value[$key]} =~ ^[1-9][0-9]*$ ]] || { failures+=("$corner $mode ${value[interface]}: $key not a count"); continue 2; }
    done
    for key in "${columns[@]}"; do
      value[$key]=$(sed -nE "s/.* $key ($number)( .*|$)/\1/p" <<< "$figures")
      [[ ${value[$key]} =~ ^$number$ ]] || { failures+=("$corner $mode ${value[interface]}: $key not a number"); continue 2; }
    done
    line="$corner,$mode"
    for key in "${names[@]}" "${counts[@]}" "${columns[@]}"; do
      line="$line,${value[$key]}"
    done
    echo "$line" >> "$table"
    row "$corner" "$mode" "${value[interface]}" "${value[forwarded]}" "${value[registers]}" "${value[forwarded_ps]}" \
      "${value[register_mean_ps]}" "${value[register_min_ps]}" "${value[register_max_ps]}" \
      "${value[earliest_offset_ps]}" "${value[latest_offset_ps]}" "${value[skew_ps]}"
    found=$((found + 1))
  done < <(grep -E "^FWD figures $corner $mode " "$run/session.log")
  [ $found -eq "$expected" ] || failures+=("$corner $mode reported $found of $expected interfaces")
done

if [ ${#failures[@]} -gt 0 ]; then
  reasons=$(printf '%s; ' "${failures[@]}")
  fail "forwarded clocks of clp_top: ${reasons%; }"
fi
echo "REPORT PASS: forwarded clocks of clp_top at ${corners// /, } in ${modes// /, }, tables in $out"
