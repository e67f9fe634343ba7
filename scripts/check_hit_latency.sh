#!/usr/bin/env bash
# usage: check_hit_latency.sh [--bad] [--limit N]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

# the specification's limit from the remap input to the farthest lane's mp_ input
limit=7
name=hit_latency
while [ $# -gt 0 ]; do
  case $1 in
    --bad)
      # the same run held to 5 cycles, which the design cannot meet
      limit=5
      name=hit_latency_bad
      ;;
    --limit)
      [ $# -ge 2 ] || fail "--limit needs a number"
      limit=$2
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

out=build/checks/$name
rm -rf "$out"
mkdir -p "$out"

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

timeout 300 iverilog -g2012 -o "$out/sim.vvp" -s clp_hit_latency_tb \
  "${sources[@]}" sim/*.v tests/hit_latency/clp_hit_latency_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$out/compile.log" | tail -20
  fail "iverilog stopped with status $status"
fi

timeout 900 vvp -n "$out/sim.vvp" +limit="$limit" +reads="${READS:-2000}" +seed="${SEED:-1}" > "$out/sim.log" 2>&1
status=$?
grep -E "^(late hit|remap_hit_cycles|lookups|FIGURE|CHECK)" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^CHECK FAIL" "$out/sim.log" && exit 1
grep -q "^CHECK PASS" "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
