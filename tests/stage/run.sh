#!/usr/bin/env bash
# Own test of scripts/stage.py: a stage runs with no record, is kept when its
# inputs and outputs are as recorded, runs again when an input's content or a
# setting changes or an output was altered, and fails on a missing input, a
# missing output or a failing command, without a record.
#
#   bash tests/stage/run.sh [WORK]   (default build/stage_test)
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/stage_test}")
rm -rf "$work"
mkdir -p "$work"
cd "$work"
# stage.py keeps its records in build/stages of the checkout it lies in, so
# the test runs a copy in a checkout of its own
mkdir -p checkout/scripts checkout/build
cp "$root/scripts/stage.py" checkout/scripts/
echo one > checkout/input.txt
count=0
failed=0
stage() {
  (cd checkout && python3 scripts/stage.py demo --tools --in input.txt --out build/output.txt "$@" \
    -- sh -c 'cat input.txt >> build/output.txt; echo ran >> ../runs.txt')
}
expect() {  # WHAT STATUS WANT_STATUS RUNS WANT_RUNS
  count=$((count + 1))
  if [ "$2" = "$3" ] && [ "$4" = "$5" ]; then
    echo "PASS  $1"
  else
    echo "FAIL  $1: status $2 (want $3), command ran $4 times in all (want $5)"
    failed=$((failed + 1))
  fi
}
runs() { [ -f runs.txt ] && wc -l < runs.txt || echo 0; }

stage; expect "no record: runs and records" $? 0 "$(runs)" 1
stage; expect "same inputs and outputs: kept" $? 0 "$(runs)" 1
touch checkout/input.txt; stage; expect "a new date alone: kept" $? 0 "$(runs)" 1
echo two > checkout/input.txt; stage; expect "input content changed: runs again" $? 0 "$(runs)" 2
stage --setting THREADS=6; expect "setting changed: runs again" $? 0 "$(runs)" 3
stage --setting THREADS=6; expect "same setting: kept" $? 0 "$(runs)" 3
echo altered >> checkout/build/output.txt; stage --setting THREADS=6; expect "output altered: runs again" $? 0 "$(runs)" 4
rm checkout/input.txt; stage --setting THREADS=6; expect "missing input: fails" $([ $? -ne 0 ] && echo 1 || echo 0) 1 "$(runs)" 4
echo three > checkout/input.txt
(cd checkout && python3 scripts/stage.py demo --tools --in input.txt --out build/none.txt -- true)
expect "missing output after the command: fails" $([ $? -ne 0 ] && echo 1 || echo 0) 1 "$(runs)" 4
(cd checkout && python3 scripts/stage.py demo --tools --in input.txt --out build/output.txt -- false)
status=$?
expect "failing command: fails" $([ $status -ne 0 ] && echo 1 || echo 0) 1 "$(runs)" 4
[ ! -e checkout/build/stages/demo.json ]; expect "failing command: no record left" $? 0 "$(runs)" 4
echo "stage test: $((count - failed)) of $count passed"
[ $failed -eq 0 ]
