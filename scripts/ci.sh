#!/usr/bin/env bash
# Landing checks: lock, model, benches and mutants, own checks, tile placement, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($(tail -n 1 "$out/$name.log"))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

tile_odb=build/flow/rxeq_tile/results/asap7/rxeq_tile/base/3_3_place_gp.odb

step lock signoff lock
step model python3 -m pytest -q tests/model
step stage bash tests/stage/run.sh "$out/stage"
step tile-function signoff run signoff/rxeq_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-tile"
step drop-rtl make -s drop-rtl
step top-function signoff run signoff/rxeq_drop.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-top"
step reset-x bash tests/reset_x/run.sh
step tile-gp make -s tile-gp
step tile-floorplan make -s check-tile-floorplan ODB="$tile_odb"
step tile-floorplan-bad make -s check-tile-floorplan-bad
step top-floorplan-bad make -s check-top-floorplan-bad
step tile-early signoff run signoff/rxeq_tile.toml --early "$tile_odb" --out "$out/early-tile"
step top-synth make -s top-synth
step top-early signoff run signoff/rxeq.toml --early build/flow/rxeq/results/asap7/rxeq/base/1_2_yosys.v --out "$out/early-top"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
