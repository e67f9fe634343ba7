#!/usr/bin/env bash
# usage: check_reset_x.sh [--bad] [--netlist FILE]...
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

hold=tests/reset_x/clp_reset_x_hold.sv
netlists=()
name=reset_x
while [ $# -gt 0 ]; do
  case $1 in
    --bad)
      hold=tests/cases/reset_x_no_assert.sv
      name=reset_x_bad
      ;;
    --netlist)
      [ $# -ge 2 ] || fail "--netlist needs a file"
      netlists+=("$2")
      shift
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
  shift
done

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# no minimum reset length is stated by the top's RTL yet, so 64 clk_core cycles
reset_cycles=${RESET_CYCLES:-64}
out=build/checks/$name
rm -rf "$out"
mkdir -p "$out"

# design sources: the RTL in the order of its design description, packages first, or the netlists
if [ ${#netlists[@]} -eq 0 ]; then
  mapfile -t sources < <(python3 - <<'LIST'
import glob, json
seen = []
for pattern in json.load(open("designs/clp_top.json"))["files"]:
    for path in sorted(glob.glob(pattern)):
        if path not in seen:
            seen.append(path)
packages = [path for path in seen if path.endswith("_pkg.sv")]
print("\n".join(packages + [path for path in seen if path not in packages]))
LIST
  )
  [ ${#sources[@]} -gt 10 ] || fail "no RTL found from designs/clp_top.json"
  echo "design: clp_top RTL, ${#sources[@]} files"
else
  # gate-level modules take no parameters, so an override left on an instance is dropped
  sources=()
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
    copy=$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    python3 - "$netlist" "$copy" <<'STRIP' || fail "cannot copy $netlist"
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"(\n\s*\w+\s*)#\((?:\s*\.\w+\([^()]*\),?)*\s*\)", r"\1", text))
STRIP
    sources+=("$copy")
  done
  python3 tests/reset_x/cell_models.py "$out/cells.v" "${sources[@]}" || fail "cell models"
  sources=("$out/cells.v" "${sources[@]}")
  echo "design: netlists ${netlists[*]}"
fi

defines=()
[ ${#netlists[@]} -eq 0 ] || defines=(-DNETLIST)
timeout 300 iverilog -g2012 "${defines[@]}" -o "$out/sim.vvp" -s clp_reset_x_tb -s clp_reset_x_power_up \
  "${sources[@]}" sim/*.v tests/reset_x/clp_reset_x_tb.sv tests/reset_x/clp_reset_x_power_up.sv "$hold" \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$out/compile.log" | tail -20
  fail "iverilog stopped with status $status"
fi

# one run for each power-up value of the divider flop
verdict=0
for value in 0 1; do
  log=$out/sim_$value.log
  timeout 600 vvp -n "$out/sim.vvp" +reset_cycles="$reset_cycles" +divider_power_up=$value > "$log" 2>&1
  status=$?
  grep -E "^(reset:|power-up:|CHECK)" "$log"
  [ $status -eq 0 ] || fail "vvp stopped with status $status"
  grep -q "^power-up: divider flop at $value" "$log" || fail "no power-up value in $log"
  if grep -q "^CHECK FAIL" "$log"; then
    verdict=1
  elif ! grep -q "^CHECK PASS" "$log"; then
    fail "no verdict in $log"
  fi
done
exit $verdict
