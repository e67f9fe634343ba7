#!/bin/bash
# trial 7 of the top's closing stage (runs/top_close.rst): the stage's scripts of a commit, run from
# the fix stage's database into a folder of its own, so that build/flow/clp_top keeps trial 5.
# usage: runs/close_trial7/run.sh WORK THREADS [first|rest] [START]
#   first: the whole stage (flow/clp_top/close.tcl) from build/flow/clp_top/fix.odb
#   rest:  the rounds after the first slow round, from WORK/out/close_slow.odb, or from START (a
#          first slow round's database, linked there) when it is given
#   vt:    the threshold-voltage steps of flow/clp_top/close.tcl on START (a last round's database),
#          into WORK/vt, ending in WORK/vt/close.odb; trial 7's rounds ran on a commit whose last
#          round wrote close.odb, before the steps were added
#   final: the final stage (flow/lib/final.tcl: fill, GDS, netlist, SPEF) on START, into WORK/final,
#          for a sign-off run of the trial's layout from a worktree whose build/flow/clp_top links
#          final.* there
# trial 7 runs 'rest' at 8 threads from the first slow round of trial 6 (its close_slow.odb, kept
# under /var/cache), with the rounds timing the nets that they change on their placement estimates.
# Its first attempt (commit bd2dc1c) took the global routes for them and stopped in repair_design
# with RSZ-0074. The round has the highest OOM score, so that the kernel stops it before a sign-off
# run.
set -e
work=$(realpath -m "$1")
threads=$2
part=${3:-first}
start=${4:-}
repo=$(git rev-parse --show-toplevel)
mkdir -p "$work/wd" "$work/out"
rsync -a --delete "$repo/flow" "$repo/constraints" "$work/wd/"
ln -sfn "$repo/build" "$work/wd/build"
ln -sfn "$repo/build/flow/clp_top/fix.odb" "$work/out/fix.odb"
cd "$work/wd"
script=flow/clp_top/close.tcl
if [ "$part" = rest ]; then
  [ -z "$start" ] || ln -sfn "$(realpath "$start")" "$work/out/close_slow.odb"
  [ -s "$work/out/close_slow.odb" ] || { echo "no $work/out/close_slow.odb"; exit 1; }
  sed -e '/^  slow slow func$/d' -e 's|^set input $out/fix.odb$|set input $out/close_slow.odb|' \
    -e '/^file delete -force $out\/close_setup_critical.txt/d' flow/clp_top/close.tcl > close_rest.tcl
  script=close_rest.tcl
fi
if [ "$part" = final ]; then
  [ -s "$start" ] || { echo "no start database $start"; exit 1; }
  mkdir -p "$work/final"
  ln -sfn "$(realpath "$start")" "$work/final/fix.odb"
  out="$work/final"
  script=flow/lib/final.tcl
elif [ "$part" = vt ]; then
  [ -s "$start" ] || { echo "no start database $start"; exit 1; }
  mkdir -p "$work/vt"
  { echo 'source flow/lib/flow.tcl'; echo "set input $(realpath "$start")"
    sed -n '/^set steps {$/,$p' flow/clp_top/close.tcl; } > close_vt_steps.tcl
  out="$work/vt"
  script=close_vt_steps.tcl
else
  out="$work/out"
fi
echo 1000 > /proc/self/oom_score_adj
DESIGN=clp_top OUT="$out" THREADS=$threads openroad -no_init -exit -threads "$threads" $script \
  > "$work/close_$part.log" 2>&1
