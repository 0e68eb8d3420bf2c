#!/usr/bin/env bash
# Scan shift simulation of the lane tile and of the top with its tiles, in Verilator
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tile=$root/build/signoff/rxeq_tile/layout/final.v
top=$root/build/signoff/rxeq/layout/final.v
levels="tile top"
work=$root/build/checks/scan
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile=$(realpath -m "$2"); shift 2 ;;
    --top) top=$(realpath -m "$2"); shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: tests/scan/run.sh [--tile NETLIST] [--top NETLIST] [--levels \"tile top\"] [--work DIR]" >&2
       exit 2 ;;
  esac
done

for tool in yosys verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "scan: FAIL ($tool not found)"
    exit 1
  fi
done
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ ! -d "$lib_dir" ]; then
  echo "scan: FAIL (no ASAP7 Liberty under $lib_dir)"
  exit 1
fi
netlists=""
for level in $levels; do
  case $level in
    tile) netlists="$netlists $tile" ;;
    top) netlists="$netlists $top $tile" ;;
    *) echo "scan: unknown level $level" >&2; exit 2 ;;
  esac
done
for netlist in $netlists; do
  if [ ! -r "$netlist" ]; then
    echo "scan: FAIL (cannot read $netlist)"
    exit 1
  fi
done
mkdir -p "$work"

# Cell models from the typical Liberty of every flavour in use. Liberty gives
# the ICG only as a state table, which yosys skips, so its model comes from
# clock_gate_model.sv under each ICG name.
libs=""
for flavour in $(cat $netlists | grep -ohE '_ASAP7_75t_(R|L|SL)\b' | sort -u | sed 's/_ASAP7_75t_//'); do
  vt=$(case $flavour in R) echo RVT ;; L) echo LVT ;; SL) echo SLVT ;; esac)
  for part in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    libs="$libs $lib_dir/asap7sc7p5t_$part"
  done
done
models=$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done)
blackboxes=$(for lib in $libs; do printf 'read_liberty -lib %s; ' "$lib"; done)
if ! yosys -q -l "$work/cells.log" -p "$models write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  echo "scan: FAIL (cell models, see $work/cells.log)"
  exit 1
fi
: > "$work/clock_gates.sv"
for cell in $(cat $netlists | grep -ohE '\bICG\w+_ASAP7_75t_\w+' | sort -u); do
  sed "s/\bICG_CELL\b/$cell/" "$root/tests/scan/clock_gate_model.sv" >> "$work/clock_gates.sv"
done

# Taps and fill have no Liberty: empty modules stand in
for cell in $(cat $netlists | grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' | sort -u); do
  printf 'module %s;\nendmodule\n' "$cell"
done > "$work/physical.v"

failed=0
for level in $levels; do
  dir=$work/$level
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$level" = tile ]; then
    module=rxeq_tile
    sources="$tile"
  else
    module=rxeq
    sources="$top $tile"
  fi

  # Chains from the netlist, with every cell resolved
  script="$blackboxes read_verilog $work/physical.v $sources; hierarchy -check -top $module"
  if ! yosys -q -l "$dir/yosys.log" -p "$script; write_json $dir/netlist.json" > /dev/null 2>&1; then
    echo "scan $level: FAIL (the netlist does not read, see $dir/yosys.log)"
    failed=1
    continue
  fi
  python3 "$root/tests/scan/trace_chains.py" "$dir/netlist.json" --top $module \
    --header "$dir/chains.svh" --hookup "$dir/dut.svh" --cone "$dir/cone.v" | tee "$dir/chains.txt"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "scan $level: FAIL (chains do not trace)"
    failed=1
    continue
  fi
  rm -f "$dir/netlist.json"

  # Shift through every chain at once. Verilator gets only the netlist's cells
  # that can reach scan_out with scan_en high, because the whole top with its
  # tiles did not verilate in 20 minutes. What stays out is mainly the
  # datapath logic ahead of the flops' D pins.
  if ! timeout 1200 verilator --binary -j 3 --threads 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_tb -Mdir "$dir/obj" -I"$dir" \
      "$work/cells.v" "$work/clock_gates.sv" "$dir/cone.v" "$root/tests/scan/scan_tb.sv" > "$dir/verilator.log" 2>&1; then
    echo "scan $level: FAIL (Verilator, see $dir/verilator.log)"
    failed=1
    continue
  fi
  timeout 1200 "$dir/obj/Vscan_tb" > "$dir/sim.log" 2>&1
  grep '^chain ' "$dir/sim.log"
  if grep -q '^scan: 0 of [0-9]* chains failed' "$dir/sim.log"; then
    echo "scan $level: PASS"
  else
    echo "scan $level: FAIL (see $dir/sim.log)"
    failed=1
  fi
done
exit $failed
