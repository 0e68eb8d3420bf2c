#!/usr/bin/env bash
# Flat timing of rxeq with its tiles at SS and FF, in func and shift
#
# Bad case: a port that the top lacks in an extra SDC must fail all four sessions
#   make -f tests/cases/flat_unmatched.mk unmatched-name
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/signoff/rxeq
tile=$root/build/signoff/rxeq_tile
out=$root/build/checks/flat_timing
ideal=0
extra_sdc=
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --ideal) ideal=1; shift ;;
    --sdc) extra_sdc=$(realpath "$2"); shift 2 ;;
    *) echo "usage: scripts/flat_timing.sh [--top DIR] [--tile DIR] [--out DIR] [--ideal] [--sdc FILE]" >&2; exit 2 ;;
  esac
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
jobs=${RXEQ_JOBS:-3}
mkdir -p "$out/spef"

# A flat layout's SPEF may use '|' as its divider, because a slash is part of
# a name there. OpenSTA takes such names for hierarchy, so each slash that is
# not escaped yet gets a backslash, and the divider is set back to '/'.
for level in top tile; do
  for corner in SS FF; do
    source_spef=${!level}/parasitics/$corner.spef
    spef=$out/spef/${level}_$corner.spef
    rm -f "$spef"
    [ -r "$source_spef" ] || continue
    divider=$(grep -m1 '^\*DIVIDER' "$source_spef" | awk '{print $2}')
    case $divider in
      /) ln -s "$(realpath "$source_spef")" "$spef" ;;
      '|') sed -e 's#^\*DIVIDER |#*DIVIDER /#' -e '/^\*DIVIDER/,$ { /^\*DIVIDER/! { s#\\/#\x01#g; s#/#\\/#g; s#\x01#\\/#g } }' \
             "$source_spef" > "$spef" ;;
      *) echo "flat_timing: $source_spef has divider '$divider'" >&2 ;;
    esac
  done
done

# One sta session for each mode and corner, at most $jobs at a time
session() {
  local mode=$1 corner=$2
  rm -rf "$out/${mode}_$corner"
  mkdir -p "$out/${mode}_$corner"
  RXEQ_MODE=$mode RXEQ_CORNER=$corner RXEQ_OUT=$out/${mode}_$corner RXEQ_IDEAL=$ideal RXEQ_EXTRA_SDC=$extra_sdc \
    RXEQ_TOP_NETLIST=$top/layout/final.v RXEQ_TILE_NETLIST=$tile/layout/final.v \
    RXEQ_TOP_SPEF=$out/spef/top_$corner.spef RXEQ_TILE_SPEF=$out/spef/tile_$corner.spef \
    timeout 1800 sta -threads 1 -no_init -exit "$root/scripts/flat_timing.tcl" \
    > "$out/${mode}_$corner/sta.log" 2>&1 || true
}
for mode in func shift; do
  for corner in SS FF; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    session $mode $corner &
  done
done
wait

# Summary, one line a session
# Any object not found, in the log or a report, fails the session: the
# command that warned has dropped a constraint or a check.
status=0
for mode in func shift; do
  for corner in SS FF; do
    dir=$out/${mode}_$corner
    line=$(grep -m1 "^flat $mode $corner:" "$dir/sta.log" || true)
    if [ -z "$line" ]; then
      line="flat $mode $corner: FAIL, sta stopped (see $dir/sta.log)"
    fi
    missing=$(cat "$dir/sta.log" "$dir"/*.txt 2>/dev/null | grep -cE '^(Warning [0-9]+:|\[WARNING [A-Z]+-[0-9]+\]) .*(not found|no valid objects)' || true)
    if [ "$missing" -gt 0 ] && [[ $line != *"not found"* ]]; then
      line="${line/: PASS,/: FAIL,}, $missing warnings of objects not found in $dir"
    fi
    echo "$line"
    case $line in
      *": PASS,"*) ;;
      *) status=1 ;;
    esac
  done
done
exit $status
