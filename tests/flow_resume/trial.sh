#!/bin/bash
# a trial of the top fix and closing stages resuming from their last ended round (flow/clp_top/fix.tcl, close.tcl): the
# round loops run with openroad stood in by bin/openroad, which copies each round's input to its output with its name
# appended. usage: [REPO=tree to try] tests/flow_resume/trial.sh; it prints PASS or FAIL for each case and fails on any FAIL
set -u
here=$(cd $(dirname $0) && pwd)
REPO=${REPO:-$(cd $here/../.. && pwd)}
work=$(mktemp -d)
export PATH=$here/bin:$PATH THREADS=8 REPO
fails=0
check() { if [ "$2" = "$3" ]; then echo "PASS $1"; else echo "FAIL $1: got [$2] want [$3]"; fails=$((fails+1)); fi; }
stage() { # dir script
  OUT=$1 SCRIPT=$2 tclsh $here/harness.tcl > $1/stage.log 2>&1; echo $?; }
setup_close() { rm -rf $1; mkdir -p $1; echo fixdb > $1/fix.odb; echo key1 > $1/close.sha; }
setup_fix() { rm -rf $1; mkdir -p $1; echo routedb > $1/route.odb; echo key1 > $1/fix.sha; }
runs() { tr '\n' ' ' < $1/runs.txt | sed 's/ $//'; }

# closing stage: a whole run
setup_close $work/c1; check "close whole run" $(stage $work/c1 flow/clp_top/close.tcl) 0
all_close="slow slow_again fast fast_shift slow_end vt_slow vt_fast vt_fast_shift vt_check"
check "close whole run ran every round" "$(runs $work/c1)" "$all_close"
# cut off in round fast_shift, then run again
setup_close $work/c2; FAIL_AT=fast_shift stage $work/c2 flow/clp_top/close.tcl >/dev/null
rm $work/c2/runs.txt; check "close resumed" $(stage $work/c2 flow/clp_top/close.tcl) 0
check "close resumed ran from fast_shift" "$(runs $work/c2)" "fast_shift slow_end vt_slow vt_fast vt_fast_shift vt_check"
check "close resumed database equals the whole run's" "$(cmp -s $work/c1/close.odb $work/c2/close.odb && echo same)" same
check "close resumed side files equal" "$(cmp -s $work/c1/close_vt_swaps.txt $work/c2/close_vt_swaps.txt && cmp -s $work/c1/close_setup_critical.txt $work/c2/close_setup_critical.txt && echo same)" same
# cut off in a vt step, which reads the swaps file of the steps before
setup_close $work/c3; FAIL_AT=vt_fast_shift stage $work/c3 flow/clp_top/close.tcl >/dev/null
rm $work/c3/runs.txt; stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close resumed in the vt steps" "$(runs $work/c3)" "vt_fast_shift vt_check"
check "close resumed in the vt steps equals" "$(cmp -s $work/c1/close.odb $work/c3/close.odb && echo same)" same
# a new stamp (an input changed) runs every round again
rm $work/c3/runs.txt; echo key2 > $work/c3/close.sha; stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close with a new stamp ran whole" "$(runs $work/c3)" "$all_close"
# another thread count runs every round again
rm $work/c3/runs.txt; THREADS=4 stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close at another thread count ran whole" "$(runs $work/c3)" "$all_close"
# a round's database changed after its note: that round and every later one run again
rm $work/c3/runs.txt; THREADS=4 stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close with every note matching ran none" "$(runs $work/c3 2>/dev/null)" ""
echo changed >> $work/c3/close_fast.odb; rm -f $work/c3/runs.txt; THREADS=4 stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close after a changed database ran from it" "$(runs $work/c3)" "fast fast_shift slow_end vt_slow vt_fast vt_fast_shift vt_check"
# a handed file's copy changed: not taken
rm $work/c3/runs.txt; echo x >> $work/c3/close_slow.resume.close_setup_critical.txt; THREADS=4 stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close after a changed handed copy ran from it" "$(runs $work/c3)" "$all_close"
# no stamp (run outside make): nothing taken
rm $work/c3/runs.txt $work/c3/close.sha; THREADS=4 stage $work/c3 flow/clp_top/close.tcl >/dev/null
check "close without a stamp ran whole" "$(runs $work/c3)" "$all_close"

# fix stage: whole run, then cut off in round slow's routing (after its repair part), then again
all_fix="balance fast fast_shift slow fix_slow_route slow_end fast_end fast_shift_end"
setup_fix $work/f1; check "fix whole run" $(stage $work/f1 flow/clp_top/fix.tcl) 0
check "fix whole run ran every round" "$(runs $work/f1)" "$all_fix"
setup_fix $work/f2; FAIL_AT=fix_slow_route stage $work/f2 flow/clp_top/fix.tcl >/dev/null
rm $work/f2/runs.txt; check "fix resumed" $(stage $work/f2 flow/clp_top/fix.tcl) 0
check "fix resumed took slow's repair part" "$(runs $work/f2)" "fix_slow_route slow_end fast_end fast_shift_end"
check "fix resumed database equals the whole run's" "$(cmp -s $work/f1/fix.odb $work/f2/fix.odb && echo same)" same
echo "trial: $fails failed"
exit $((fails > 0))
