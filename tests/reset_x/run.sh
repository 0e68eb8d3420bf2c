#!/bin/sh
# Four-state reset check of the tile and the top in Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/bench/reset_x
mkdir -p "$work"
failed=0

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "reset_x: FAIL (iverilog or vvp not found)"
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
    echo "reset_x: FAIL (FLOW_HOME is not set)"
    exit 1
fi

# Kit cells that the RTL instantiates. The kit has Verilog models of the
# regular-Vt cells only, so other flavours get a renamed copy under build/.
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$work/cells.v"
for cell in $(cat rtl/*.sv | grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u); do
    regular=$(echo "$cell" | sed 's/_ASAP7_75t_[A-Z]*$/_ASAP7_75t_R/')
    model=$(grep -l "^module $regular " "$cell_dir"/*.v | head -n 1)
    if [ -z "$model" ]; then
        echo "reset_x: FAIL (no Verilog model of $cell under $cell_dir)"
        exit 1
    fi
    if [ "$cell" = "$regular" ]; then
        echo "\`include \"$model\"" >> "$work/cells.v"
    else
        sed "s/\\b${regular}\\b/${cell}/" "$model" > "$work/$cell.v"
        echo "\`include \"$root/$work/$cell.v\"" >> "$work/cells.v"
    fi
done

tile_rtl="rtl/rxeq_pkg.sv rtl/rxeq_sync.sv rtl/rxeq_clock_gate.sv $(ls rtl/rxeq_tile_*.sv) rtl/rxeq_tile.sv"
top_rtl="rtl/rxeq_pkg.sv $(ls rtl/*.sv | grep -v rxeq_pkg.sv)"

# build LEVEL TOP FILES...
build() {
    level=$1
    top=$2
    shift 2
    if ! iverilog -g2012 -o "$work/$level.vvp" -s "$top" "$work/cells.v" "$@" tests/reset_x/reset_x_tb.sv \
            > "$work/$level.build.log" 2>&1; then
        grep -i error "$work/$level.build.log" | head -n 5
        echo "reset_x $level: FAIL (does not build, see $work/$level.build.log)"
        failed=1
        return 1
    fi
}

# run LEVEL CASE EXPECTED
run() {
    level=$1
    case_name=$2
    expected=$3
    log=$work/$case_name.log
    timeout 600 vvp -n "$work/$level.vvp" +case=tests/cases/$case_name.txt > "$log" 2>&1
    verdict=$(grep "^reset_x $level: " "$log" | tail -n 1)
    case $verdict in
        *": PASS") outcome=PASS ;;
        *": FAIL"*) outcome=FAIL ;;
        *) outcome=none ;;
    esac
    echo "$case_name: ${verdict:-no verdict, see $log}"
    if [ "$outcome" != "$expected" ]; then
        echo "$case_name: expected $expected"
        failed=1
    fi
}

if build tile reset_x_tile_tb $tile_rtl; then
    run tile reset_x_tile PASS
fi

# The run without reset must fail, or the check proves nothing
if build top reset_x_top_tb $top_rtl; then
    run top reset_x_top PASS
    run top reset_x_top_noreset FAIL
fi

if [ $failed -eq 0 ]; then
    echo "reset_x: PASS"
else
    echo "reset_x: FAIL"
fi
exit $failed
