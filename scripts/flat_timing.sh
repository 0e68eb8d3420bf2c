#!/usr/bin/env bash
# Flat timing of rxeq with its tiles at SS and FF, in func and shift
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/signoff/rxeq
tile=$root/build/signoff/rxeq_tile
out=$root/build/checks/flat_timing
ideal=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --ideal) ideal=1; shift ;;
    *) echo "usage: scripts/flat_timing.sh [--top DIR] [--tile DIR] [--out DIR] [--ideal]" >&2; exit 2 ;;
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
  mkdir -p "$out/${mode}_$corner"
  RXEQ_MODE=$mode RXEQ_CORNER=$corner RXEQ_OUT=$out/${mode}_$corner RXEQ_IDEAL=$ideal \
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
status=0
for mode in func shift; do
  for corner in SS FF; do
    line=$(grep -m1 "^flat $mode $corner:" "$out/${mode}_$corner/sta.log" || true)
    if [ -z "$line" ]; then
      line="flat $mode $corner: FAIL, sta stopped (see $out/${mode}_$corner/sta.log)"
    fi
    echo "$line"
    case $line in
      *": PASS,"*) ;;
      *) status=1 ;;
    esac
  done
done
exit $status
