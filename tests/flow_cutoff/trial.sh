#!/bin/bash
# A stage cut off after its script wrote its target (a round's database, say) must run
# again at the next make. The trial takes the stamp and run macros from a makefile
# (MAKEFILE, default the project's Makefile), runs a stage that writes its target and then
# waits, kills make and the stage with SIGKILL as a session's end does, and runs make again.
# It passes only if the second make runs the stage again, and then not a third time.
set -u
makefile=${MAKEFILE:-Makefile}
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
sed -n '/^define stamp/,/^endef/p;/^define run/,/^endef/p' $makefile > $work/macros.mk
grep -q '^define stamp' $work/macros.mk && grep -q '^define run' $work/macros.mk || {
  echo "TRIAL FAIL: no stamp or run macro in $makefile"; exit 1; }
cat > $work/Makefile <<'MK'
include macros.mk
BUILD := build
.DELETE_ON_ERROR:
build/s/out.sha: in.txt FORCE
	$(call stamp,in.txt)
build/s/out.odb: build/s/out.sha
	$(call run,stage,s,sh stage.sh $@)
FORCE:
MK
cat > $work/stage.sh <<'SH'
echo run >> runs.txt
echo partial > $1
[ -e hang ] && { touch written; sleep 60; }
echo whole > $1
SH
echo input > $work/in.txt
cd $work
touch hang
setsid make -s build/s/out.odb > make1.log 2>&1 &
pid=$!
for i in $(seq 100); do [ -e written ] && break; sleep 0.1; done
[ -e written ] || { echo "TRIAL FAIL: the stage did not start"; cat make1.log; exit 1; }
kill -KILL -- -$pid
wait $pid 2>/dev/null
rm hang
make -s build/s/out.odb > make2.log 2>&1 || { echo "TRIAL FAIL: second make failed"; cat make2.log; exit 1; }
make -s build/s/out.odb > make3.log 2>&1 || { echo "TRIAL FAIL: third make failed"; cat make3.log; exit 1; }
runs=$(wc -l < runs.txt)
out=$(cat build/s/out.odb)
if [ "$runs" -eq 2 ] && [ "$out" = whole ]; then
  echo "TRIAL PASS: a stage cut off after writing its target ran again once ($runs runs, target '$out')"
else
  echo "TRIAL FAIL: $runs runs of the stage, target '$out' (expected 2 runs and 'whole')"
  exit 1
fi
