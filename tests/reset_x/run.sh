#!/bin/sh
# Four-state reset check of the tile and the top in Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=build/bench/reset_x
mkdir -p "$work"
failed=0

for tool in yosys iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        echo "reset_x: FAIL ($tool not found)"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ]; then
    echo "reset_x: FAIL (FLOW_HOME is not set)"
    exit 1
fi

# Kit cells that the RTL instantiates: the kit's own Verilog model for Icarus, and a
# blackbox of its ports for yosys. The kit models only the regular-Vt cells, so
# another flavour gets a renamed copy under build/.
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$work/cells.v"
: > "$work/cells_blackbox.v"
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
    awk -v name="$regular" -v cell="$cell" '
        $1 == "module" && $2 == name { open = 1; sub(name, cell); print "(* blackbox *)"; print; next }
        open && ($1 == "input" || $1 == "output") { print; next }
        open { print "endmodule"; exit }
    ' "$model" >> "$work/cells_blackbox.v"
done

tile_rtl="rtl/rxeq_pkg.sv rtl/rxeq_sync.sv rtl/rxeq_clock_gate.sv $(ls rtl/rxeq_tile_*.sv | tr '\n' ' ') rtl/rxeq_tile.sv"
top_rtl="rtl/rxeq_pkg.sv $(ls rtl/*.sv | grep -v rxeq_pkg.sv | tr '\n' ' ')"

# build LEVEL TOP RTL
# Icarus 13 reads too little of the SystemVerilog in rtl/ (bit selects of packed arrays
# indexed by loop variables, enum assignments), so yosys elaborates each level to plain
# Verilog first. It only lowers processes to word-level logic, and optimizes nothing.
build() {
    level=$1
    module=$2
    rtl=$3
    if ! yosys -q -l "$work/$level.yosys.log" -p "read_slang --keep-hierarchy $work/cells_blackbox.v $rtl --top $module; hierarchy -top $module; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/$level.v" \
            > /dev/null 2>&1; then
        echo "reset_x $level: FAIL (yosys cannot elaborate the RTL, see $work/$level.yosys.log)"
        failed=1
        return 1
    fi
    if ! iverilog -g2012 -o "$work/$level.vvp" -s "reset_x_${level}_tb" "$work/cells.v" "$work/$level.v" \
            tests/reset_x/reset_x_tb.sv > "$work/$level.iverilog.log" 2>&1; then
        grep -i error "$work/$level.iverilog.log" | head -n 5
        echo "reset_x $level: FAIL (does not build, see $work/$level.iverilog.log)"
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

# Each level must also fail without its reset, or the check proves nothing
if build tile rxeq_tile "$tile_rtl"; then
    run tile reset_x_tile PASS
    run tile reset_x_tile_noreset FAIL
fi
if build top rxeq "$top_rtl"; then
    run top reset_x_top PASS
    run top reset_x_top_noreset FAIL
fi

if [ $failed -eq 0 ]; then
    echo "reset_x: PASS"
else
    echo "reset_x: FAIL"
fi
exit $failed
