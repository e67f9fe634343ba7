#!/bin/bash
# trial of an incremental detailed route after the closing stage's slow round (runs/top_close.rst).
# the round is close_round.tcl of commit c563f27 stopped before its detailed route: the generator
# below writes that copy. each stop on DRT-1231 frees the wires of every net within 2 um of the
# pins named so far, and the route starts again in a new session from the round's database
set -u
cd "$(dirname "$0")/../.."
E=${TRIAL_DIR:-build/trial_close_incremental}
mkdir -p $E
export DESIGN=clp_top OUT=$E THREADS=6
python3 - $E/round.tcl <<'PY'
import sys
s = open('flow/clp_top/close_round.tcl').read()
i = s.index("  # every wire comes off and the detailed router routes the whole layout on the guides.")
j = s.index("  set violations 0\n  if {[file exists $drc_report]} {")
open(sys.argv[1], 'w').write(s[:i] + '  write_db $::env(ROUND_OUT)\n  exit 0\n' + s[j:])
PY
env ROUND_IN=build/flow/clp_top/fix.odb ROUND_OUT=$E/pre.odb ROUND_CORNER=slow ROUND_MODE=func ROUND_NAME=slow \
  openroad -no_init -exit -threads 6 $E/round.tcl > $E/round.log 2>&1 || { echo "round failed"; exit 1; }
pins=""
for attempt in 1 2 3 4 5; do
  env DB_IN=$E/pre.odb DB_OUT=$E/routed.odb DRC=$E/drc_$attempt.rpt \
    openroad -no_init -exit -threads 6 runs/close_incremental/drt.tcl > $E/drt_$attempt.log 2>&1
  if grep -q "exp: routed" $E/drt_$attempt.log; then echo "attempt $attempt routed"; exit 0; fi
  pin=$(grep -o "DRT-1231\] Pin [^ ]* does" $E/drt_$attempt.log | tail -1 | sed "s/DRT-1231\] Pin //; s/ does//")
  echo "attempt $attempt stopped on '$pin'"
  [ -n "$pin" ] || exit 1
  pins="$pins $pin"
  env DB_IN=$E/pre.odb DB_OUT=$E/pre.odb PINS="$pins" \
    openroad -no_init -exit -threads 6 runs/close_incremental/free.tcl > $E/free_$attempt.log 2>&1 || exit 1
  grep "exp:" $E/free_$attempt.log
done
exit 1
