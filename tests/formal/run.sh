#!/usr/bin/env bash
# Formal checks and bad cases (verification plan, Formal checks)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=$root/build/formal

# Cores and parallel checks
cpus=${FORMAL_CPUS:-12-14}
jobs=${FORMAL_JOBS:-3}
# The wall-clock limit sits 60 s above the 900 s timeout of the .sby files, so
# sby normally reports its own TIMEOUT and this only catches a hung tool.
limit=960

# Tools
for tool in sby yosys yosys-abc yices-smt2 taskset timeout; do
  if ! command -v $tool >/dev/null; then
    echo "formal: FAIL ($tool not found)"
    exit 1
  fi
done
if ! taskset -c "$cpus" yosys -q -p 'help read_slang' >/dev/null 2>&1; then
  echo "formal: FAIL (yosys has no read_slang)"
  exit 1
fi
mkdir -p "$work"

# File, task, expected result, failing assertion (ERE)
checks="
tile_access access pass
tile_access request_in_reset fail ack_as_model
search shadow pass
search bad_reset fail index_
search fill_start fail index_
search_miter fill_start pass
search_miter energy_start fail index_agrees
endpoint status pass
endpoint status_mutant fail status_after_in_reset
endpoint quiet pass
endpoint loud fail no_access_in_reset
engine engine pass
engine lock_early fail flag_with_update
crossing proof pass
crossing short_reset fail reset_length
bus protocol pass
bus protocol_station5 fail answer_with_access|bridge_never_in_reset
bus protocol_station13 fail g_lane.13..station_reset_follows
bus shadow_station5 pass
bus shadow_station13 pass
bus shadow_station5_early fail u_shadow
bus shadow_station13_short fail u_shadow
"

# One check into FILE_TASK.result
run() {
  local file=$1 task=$2 assertion=${3:-} name=$1_$2
  local dir=$work/$name start end status

  # Clear the old folder first. sby stops before clearing it when a task file
  # does not parse, and the last run's status would then be read as this one's.
  rm -rf "$dir"

  start=$(date +%s)
  (cd "$here" && taskset -c "$cpus" timeout $limit sby -f -d "$dir" "$file.sby" "$task") \
      > "$work/$name.log" 2>&1
  end=$(date +%s)

  # Status
  status=$(cut -d' ' -f1 "$dir/status" 2>/dev/null)
  if [ -z "$status" ]; then
    status=ERROR
  fi

  # Trace and named assertion
  if [ "$status" = FAIL ] && ! ls "$dir"/engine_*/trace*.vcd >/dev/null 2>&1; then
    status=ERROR
  fi
  if [ "$status" = FAIL ] && [ -n "$assertion" ] \
      && ! grep -Eq "failed assertion .*($assertion)" "$work/$name.log"; then
    status=FAIL-OTHER
  fi
  echo "$status $((end - start))" > "$work/$name.result"
}

# Run all
rm -f "$work"/*.result
running=0
while read -r file task expected assertion; do
  [ -n "$file" ] || continue
  run "$file" "$task" "${assertion:-}" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done <<< "$checks"
wait

# Verdicts
failed=0
summary=$work/summary.txt
: > "$summary"
while read -r file task expected assertion; do
  [ -n "$file" ] || continue
  name=${file}_$task
  read -r status seconds < "$work/$name.result" 2>/dev/null || { status=ERROR; seconds=0; }
  if [ "$expected" = pass ] && [ "$status" = PASS ]; then
    verdict=ok
  elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
    verdict=ok
  else
    verdict=WRONG
    failed=$((failed + 1))
  fi
  printf '%-4s %-30s %-8s expected %-4s %5d s\n' "$verdict" "$file.sby $task" "$status" "$expected" "$seconds" \
      | tee -a "$summary"
done <<< "$checks"

# Overall result
if [ $failed -ne 0 ]; then
  echo "formal: FAIL ($failed of $(grep -c . "$summary") checks not as expected, logs in build/formal)"
  exit 1
fi
echo "formal: PASS ($(grep -c . "$summary") checks as expected, logs in build/formal)"
