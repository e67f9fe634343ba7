#!/usr/bin/env bash
# usage: check_scan_shift.sh [--bad] [LEVEL]...
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

bad=0
levels=()
for argument in "$@"; do
  case $argument in
    --bad) bad=1 ;;
    clp_lane|clp_remap|clp_top|clp_lane_seal_residue|clp_lane_zero_base) levels+=("$argument") ;;
    *) fail "unknown argument $argument" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(clp_lane clp_remap clp_top)
[ $bad -eq 0 ] || levels=("${levels[0]}")

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

flow=${CHECK_FLOW:-build/flow}

# the last stage's database and chain list: the clock-tree stage restitches the chains by
# clock leaf, so a routed level is judged by the list written there
database_of() {
  if [ -s "$flow/$1/final.odb" ]; then echo "$flow/$1/final.odb"; else echo "$flow/$1/place.odb"; fi
}
chains_of() {
  if [ -s "$flow/$1/final.odb" ]; then echo "$flow/$1/scan_chains_cts.txt"; else echo "$flow/$1/scan_chains.txt"; fi
}
# an ECO's layout of the lane (build/flow/clp_lane_STEP) has the lane's ports and module name
top_of() {
  case $1 in
    clp_lane_*) echo clp_lane ;;
    *) echo "$1" ;;
  esac
}
name=scan_shift
[ $bad -eq 0 ] || name=scan_shift_bad
out=build/checks/$name
rm -rf "$out"
mkdir -p "$out"

# netlist of one placed level, written from its database
write_netlist() {
  local level=$1
  local database
  database=$(database_of $level)
  [ -s "$database" ] || fail "no database $database"
  [ -s "$(chains_of $level)" ] || fail "no chain list $(chains_of $level)"
  cat > "$out/write_$level.tcl" <<EOF
read_db $database
write_verilog $out/$level.v
EOF
  timeout 300 openroad -no_init -exit -threads 2 "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 \
    || { tail -5 "$out/write_$level.log"; fail "write_verilog of $database"; }
}

# two scan connections of one chain swapped, at the list's 10th and 12th flop
write_swapped_netlist() {
  local level=$1
  local database
  database=$(database_of $level)
  [ -s "$database" ] || fail "no database $database"
  mapfile -t pair < <(awk '/^chain/ {n++} n == 1 && /^  / {k++; if (k == 10 || k == 12) print $2}' \
    "$(chains_of $level)")
  [ ${#pair[@]} -eq 2 ] || fail "the first chain of $(chains_of $level) is too short to swap"
  cat > "$out/swap_$level.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set found {}
foreach wanted {{${pair[0]}} {${pair[1]}}} {
  foreach inst [\$block getInsts] {
    if {[string map {\\\\ {}} [\$inst getName]] eq \$wanted} {
      lappend found \$inst
      break
    }
  }
}
if {[llength \$found] != 2} {
  puts "CHECK FAIL: flops to swap not found"
  exit 1
}
lassign \$found first second
set first_net [[\$first findITerm SI] getNet]
set second_net [[\$second findITerm SI] getNet]
[\$first findITerm SI] disconnect
[\$second findITerm SI] disconnect
[\$first findITerm SI] connect \$second_net
[\$second findITerm SI] connect \$first_net
puts "swapped the scan inputs of [\$first getName] and [\$second getName]"
write_verilog $out/$level.v
EOF
  timeout 300 openroad -no_init -exit -threads 2 "$out/swap_$level.tcl" > "$out/swap_$level.log" 2>&1 \
    || { tail -5 "$out/swap_$level.log"; fail "swapped netlist of $database"; }
  grep "^swapped" "$out/swap_$level.log"
}

status=0
for level in "${levels[@]}"; do
  echo "scan shift: $level"
  netlists=()
  chains=()
  if [ $bad -eq 1 ]; then
    write_swapped_netlist "$level"
  else
    write_netlist "$level"
  fi
  netlists+=("$out/$level.v")
  chains+=("$(chains_of $level)@0")

  # at the top each partition stands as the chains that its own level proved: lane N on ports 8N to
  # 8N+7, the remap on 32 to 37
  modelled=()
  if [ "$level" = clp_top ]; then
    for partition in clp_lane clp_remap; do
      write_netlist $partition
      python3 tests/scan_shift/scan_bench.py model "$out/${partition}_chains.v" "$out/$partition.v" $partition \
        "$(chains_of $partition)" || exit 1
      netlists+=("$out/${partition}_chains.v")
    done
    lane_chains=$(chains_of clp_lane)
    modelled=("$lane_chains@0" "$lane_chains@8" "$lane_chains@16" "$lane_chains@24" "$(chains_of clp_remap)@32")
  fi

  run=$out/$level
  mkdir -p "$run"
  python3 tests/reset_x/cell_models.py "$run/cells.v" "${netlists[@]}" || fail "cell models for $level"
  python3 tests/scan_shift/scan_bench.py bench "$run/bench.sv" "$out/$level.v" "$(top_of $level)" || exit 1
  longest=$(awk '/^chain/ {if ($4 > longest) longest = $4} END {print longest + 0}' "${chains[@]%@*}" "${modelled[@]%@*}")
  [ "$longest" -gt 0 ] || fail "no chains in the chain list of $level"

  timeout 300 iverilog -g2012 -o "$run/sim.vvp" -s clp_scan_tb "$run/cells.v" "${netlists[@]}" sim/*.v \
    "$run/bench.sv" > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log"; fail "iverilog for $level"; }
  (cd "$run" && timeout 900 vvp -n sim.vvp +cycles=$((longest + 200)) > sim.log 2>&1) \
    || { tail -20 "$run/sim.log"; fail "vvp for $level stopped or timed out"; }
  python3 tests/scan_shift/scan_bench.py judge "$run/shift.txt" --chains "${chains[@]}" \
    --modelled "${modelled[@]}" --netlists "$out/$level.v" || status=1
done
exit $status
